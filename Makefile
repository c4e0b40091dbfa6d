# Penafiel-BPU build

LEVELS := bpu_bank bpu_index bpu_top

# Partitions, whose views the top places as hard macros
PARTITIONS := bpu_bank bpu_index
bpu_top_partitions := $(PARTITIONS)

# Timing environment that each level's constraints source
bpu_bank_environment := constraints/partition.sdc
bpu_index_environment := constraints/partition.sdc
bpu_top_environment := constraints/top.sdc

NUM_CORES ?= 4

# Threads of each level's flow stages, fixed so that a level repeats whatever make -j a run is given. A release run
# starts the three partitions side by side on the machine's 15 cores, and the merged bank, which leads its longest
# chain, gets the most (eco.mk).
bpu_bank_threads ?= 4
bpu_index_threads ?= 4
bpu_top_threads ?= 6

# Scheduling priority of the flow stages and sign-off runs of this build folder (nice), so that a release run's
# longest chain, the merged revision, takes the cores first. The top's stages keep full priority, because the merged
# top's sign-off waits for the base top's final database, its [frozen] start.
FLOW_NICE ?= 0
nice_prefix = $(if $(filter-out 0,$(FLOW_NICE)),nice -n $(FLOW_NICE))
stage_nice = $(if $(filter bpu_top,$(1)),,$(nice_prefix))

# Database that the partitions' views come from: final (routed, extracted) or place (estimates, for runs that stop
# at placement, such as CI)
VIEW_STAGE ?= final
BUILD_DIR ?= build
RTL_DIR ?= rtl
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
export FLOW_HOME
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Yosys maps flops to DFFHQx4, which has no scan twin, unless it is barred.
# The platform overwrites DONT_USE_CELLS in its own configuration, so the list goes on ORFS's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Tool versions, which every stage's hash includes
TOOLS := $(shell $(OPENROAD) -version 2>/dev/null | tail -1) $(shell yosys -V 2>/dev/null)

# Stages after synthesis in order, the database that each writes, and the one that each reads
STAGES := floorplan pins macros taps pdn scan global_place stitch repair detail_place \
  cts global_route detail_route eco fill final
RESULTS := 2_1_floorplan.odb 2_2_pins.odb 2_3_macros.odb 2_4_taps.odb 2_5_pdn.odb 2_floorplan.odb \
  3_1_global_place.odb 3_2_stitch.odb 3_3_repair.odb 3_place.odb \
  4_cts.odb 5_1_global_route.odb 5_2_detail_route.odb 5_3_eco.odb 5_route.odb 6_final.odb
INPUTS := 1_synth.v $(RESULTS)
PREVIOUS := synth $(STAGES)
STEPS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16

.PHONY: all place
all: place
place: $(addprefix place-,$(LEVELS))

# The RTL folder as the hashes name it, with the build folder and the checkout by placeholders
rtl_key = $(subst $(CURDIR),@SOURCE@,$(subst $(abspath $(BUILD_DIR)),@BUILD@,$(abspath $(RTL_DIR))))

# Run a stage unless the hash of its inputs equals the one stored beside its result.
# $(1) result, $(2) input files, $(3) log, $(4) command
define run_if_changed
	@mkdir -p $(dir $(1)) $(dir $(3))
	@hash=$$({ cat $(2) && echo '$(TOOLS) $(DONT_USE) $(rtl_key)'; } | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ -f $(1) ] && [ "$$(cat $(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1) is up to date"; \
	else \
	  echo "Building $(1), log in $(3)"; \
	  rm -f $(1).hash; \
	  start=$$(date +%s); \
	  if ( $(4) ) > $(3) 2>&1; then \
	    echo $$hash > $(1).hash; \
	    echo "Built $(1) in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -20 $(3); echo "Failed: $(1), see $(3)"; exit 1; \
	  fi; \
	fi
endef

# Partitions whose views and databases come from another build folder: the merged revision reuses the base's index
# unit, whose RTL it does not change
REUSED_PARTITIONS ?=
REUSED_BUILD_DIR ?= build
partition_dir = $(if $(filter $(1),$(REUSED_PARTITIONS)),$(REUSED_BUILD_DIR),$(BUILD_DIR))/$(1)

# Rules of one level
define level_rules
$(1)_dir := $(BUILD_DIR)/$(1)
$(1)_orfs := $(abspath $(BUILD_DIR)/$(1)/orfs)
$(1)_orfs_results := $(abspath $(BUILD_DIR)/$(1)/orfs)/results/asap7/$(1)/base
$(1)_settings := flow/common.mk flow/$(1)/config.mk
$(1)_sdc := $($(1)_environment) constraints/$(1).sdc
$(1)_layout := flow/layout.tcl flow/$(1)/layout.tcl flow/scripts/stage.tcl
$(1)_views := $(foreach part,$($(1)_partitions),$(addprefix $(call partition_dir,$(part))/views/$(part),.lef _slow.lib _typical.lib _fast.lib))
$(1)_orfs_make := MAKEFLAGS= $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$($(1)_orfs) \
  NUM_CORES=$$($(1)_threads) RTL_DIR=$(abspath $(RTL_DIR)) VIEWS_ROOT=$(abspath $(BUILD_DIR)) DONT_USE_CELLS='$(DONT_USE)' \
  $(foreach part,$($(1)_partitions),VIEWS_DIR_$(part)=$(abspath $(call partition_dir,$(part))))

.PHONY: vars-$(1) synth-$(1) place-$(1) check-$(1) clean-$(1) $(addsuffix -$(1),$(STAGES))

# The settings of ORFS's vars, without the thread count that it writes into OPENROAD_ARGS, so that a level built at
# one thread count is not rebuilt at another; each stage gets its thread count from the command line. Every later stage
# hashes vars.key, the same settings with the build folder and the checkout named by placeholders, so that two builds
# in other folders hash equal inputs alike. ORFS's lists of result files, which depend on what its results folder
# held when vars ran, are left out.
vars-$(1):
	$$(call run_if_changed,$$($(1)_dir)/vars.tcl,$$($(1)_settings),$$($(1)_dir)/logs/0_vars.log,\
	  rm -f $$($(1)_orfs)/objects/asap7/$(1)/base/vars.* && $$($(1)_orfs_make) vars && \
	  sed -e 's/ -threads [0-9][0-9]*//' -e '/^set env(RESULTS_\(DEF\|GDS\|OAS\|V\)) /d' \
	    $$($(1)_orfs)/objects/asap7/$(1)/base/vars.tcl > $$($(1)_dir)/vars.tcl && \
	  sed 's|$(abspath $(BUILD_DIR))|@BUILD@|g; s|$(CURDIR)|@SOURCE@|g' $$($(1)_dir)/vars.tcl > $$($(1)_dir)/vars.key && \
	  $$($(1)_orfs_make) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p' > $$($(1)_dir)/rtl_files.txt)

synth-$(1): vars-$(1) $(addprefix views-,$(filter-out $(REUSED_PARTITIONS),$($(1)_partitions)))
	$$(call run_if_changed,$$($(1)_dir)/1_synth.v,$$$$(cat $$($(1)_dir)/rtl_files.txt) $$($(1)_settings) $$($(1)_sdc) $$($(1)_views),$$($(1)_dir)/logs/1_synth.log,\
	  rm -rf $$($(1)_orfs)/results $$($(1)_orfs)/logs $$($(1)_orfs)/reports && \
	  $$($(1)_orfs_make) $$($(1)_orfs_results)/1_2_yosys.v && \
	  sed -E '/^ *\(\* src = "[^"]*" \*\)$$$$/d' $$($(1)_orfs_results)/1_2_yosys.v > $$($(1)_dir)/1_synth.v && \
	  mkdir -p $$($(1)_dir)/reports && \
	  cp $$($(1)_orfs)/reports/asap7/$(1)/base/synth_stat.txt $$($(1)_dir)/reports/1_synth_stat.txt)

$(foreach step,$(STEPS),$(eval $(call stage_rule,$(1),$(step))))

place-$(1): detail_place-$(1)
	$$(call run_if_changed,$$($(1)_dir)/3_place.png,$$($(1)_dir)/3_place.odb $$($(1)_layout) flow/scripts/picture.tcl,$$($(1)_dir)/logs/3_picture.log,\
	  LEVEL=$(1) LEVEL_DIR=$$($(1)_dir) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $$($(1)_threads) flow/scripts/picture.tcl)

check-$(1): place-$(1)
	LEVEL=$(1) LEVEL_DIR=$$($(1)_dir) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

clean-$(1):
	rm -rf $$($(1)_dir)
endef

# One stage of flow/scripts, reading the previous stage's database
define stage_rule
$(word $(2),$(STAGES))-$(1): $(word $(2),$(PREVIOUS))-$(1)
	$$(call run_if_changed,$$($(1)_dir)/$(word $(2),$(RESULTS)),\
	  $$($(1)_dir)/$(word $(2),$(INPUTS)) $$($(1)_dir)/vars.key $$($(1)_sdc) $$($(1)_layout) $$($(1)_views) \
	  flow/scripts/$(word $(2),$(STAGES)).tcl $$(wildcard flow/$(1)/$(word $(2),$(STAGES)).tcl),\
	  $$($(1)_dir)/logs/$(basename $(word $(2),$(RESULTS))).log,\
	  LEVEL=$(1) LEVEL_DIR=$$($(1)_dir) $(call stage_nice,$(1)) $(OPENROAD) -no_init -exit -threads $$($(1)_threads) flow/scripts/$(word $(2),$(STAGES)).tcl)
endef

# Abstract and timing views of a routed level with its extracted parasitics, each corner in a session of its own: a
# partition's for the top, and the top's for chip integration
define views_rule
.PHONY: views-$(1)
views-$(1): $(if $(filter place,$(VIEW_STAGE)),detail_place-$(1),final-$(1))
	$$(call run_if_changed,$$($(1)_dir)/views/$(1).lef,\
	  $(if $(filter place,$(VIEW_STAGE)),$$($(1)_dir)/3_place.odb,$$($(1)_dir)/6_final.odb $$($(1)_dir)/6_final.spef) \
	  $$($(1)_dir)/vars.key $$($(1)_sdc) $$($(1)_layout) flow/scripts/views.tcl,\
	  $$($(1)_dir)/logs/views.log,\
	  for corner in fast typical slow; do \
	    VIEW_STAGE=$(VIEW_STAGE) LEVEL=$(1) LEVEL_DIR=$$($(1)_dir) VIEW_CORNER=$$$$corner $(call stage_nice,$(1)) $(OPENROAD) -no_init -exit -threads $$($(1)_threads) flow/scripts/views.tcl || exit 1; \
	  done)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call views_rule,$(level))))

# Floorplan and scan check of the placed levels
.PHONY: check
check: $(addprefix check-,$(LEVELS))

# Scan shift simulation through every chain of a level's stitched netlist.
# SCAN_SHIFT_FLAGS=--break-link=CHAIN:POSITION ties one scan input low, and the run must then fail.
SCAN_SHIFT_FLAGS ?=
define scan_shift_rule
.PHONY: scan-shift-$(1)
scan-shift-$(1): stitch-$(1)
	python3 scripts/scan_shift.py $(1) --build $(BUILD_DIR) $(SCAN_SHIFT_FLAGS)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_shift_rule,$(level))))

# Stage-by-stage comparison of a level with the same level in OTHER_BUILD_DIR, built from equal inputs at the same
# thread count: bytes first, then DEF, guides and access points of databases whose bytes differ
COMPARE_LEVEL ?= bpu_top
OTHER_BUILD_DIR ?=
.PHONY: compare-builds
compare-builds:
	@test -n "$(OTHER_BUILD_DIR)" || { echo "compare-builds: set OTHER_BUILD_DIR"; exit 1; }
	scripts/compare_builds.sh $(COMPARE_LEVEL) $(BUILD_DIR) $(OTHER_BUILD_DIR)

# Testbench on the RTL in RTL_DIR: the model's worked sequences of one table half for BENCH_REVISION, then every
# bench run that design.json lists. Signoff runs the bench on rtl/ itself, and this target serves RTL copies such as
# the merged revision's. The kit has no simulation model of its L clock gate, so the bench takes the four-state
# check's stand-in. The generated model is compiled without optimization, because the bench's main initial block
# becomes one function of about 230,000 lines that takes about 20 minutes to optimize, against under 3 minutes for
# the whole build and every run without.
BENCH_REVISION ?= base
BENCH_DIR ?= $(BUILD_DIR)/bench
BENCH_JOBS ?= 3
bench_design = python3 -c 'import json, sys, functools; print(" ".join(functools.reduce(dict.get, sys.argv[1:], json.load(open("design.json")))))'
BENCH_RTL = $(patsubst rtl/%,$(RTL_DIR)/%,$(shell $(bench_design) files))
BENCH_RUNS = $(shell $(bench_design) bench plusargs)

# The queue and transfer checks name signals inside the design, so a netlist bench is built with BENCH_DEFINES empty
BENCH_DEFINES ?= +define+BPU_TB_QUEUE_CHECK +define+BPU_TB_TRANSFER_CHECK

.PHONY: bench bench-build bench-short-reset
bench-build:
	@mkdir -p $(BENCH_DIR)
	@echo "Building the bench on $(RTL_DIR), log in $(BENCH_DIR)/build.log"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	  --output-groups $(BENCH_JOBS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
	  --x-assign unique --x-initial unique $(BENCH_DEFINES) \
	  --top-module bpu_tb --Mdir $(BENCH_DIR)/obj -o bench \
	  tests/xcheck/icg_model.v sim/fakeregfile_128x64.sv $(BENCH_RTL) tb/bpu_tb.sv > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -20 $(BENCH_DIR)/build.log; echo "BENCH FAIL build on $(RTL_DIR)"; exit 1; }

bench:
	python3 model/bpu_model.py --revision $(BENCH_REVISION) --rtl $(RTL_DIR) sequences
	@$(MAKE) --no-print-directory bench-build
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$${run#+}.log; \
	  start=$$(date +%s%3N); \
	  timeout 300 $(BENCH_DIR)/obj/bench +verilator+seed+1 $$run +period_ns=1.25 > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( $$(date +%s%3N) - start )); \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass $$run in $$milliseconds ms"; \
	  else \
	    echo "FAIL $$run in $$milliseconds ms, see $$log"; grep -m5 "ERROR" $$log; failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "BENCH PASS on $(RTL_DIR)"; else echo "BENCH FAIL on $(RTL_DIR)"; fi; \
	exit $$failed

# Short core resets alone, one-cycle and two-cycle pulses in runs and logs of their own, with the progress lines
bench-short-reset: bench-build
	@failed=0; \
	for cycles in 1 2; do \
	  log=$(BENCH_DIR)/short_reset_$${cycles}cycle.log; \
	  start=$$(date +%s%3N); \
	  timeout 300 $(BENCH_DIR)/obj/bench +verilator+seed+1 +test=short_reset +pulse_cycles=$$cycles +period_ns=1.25 \
	    > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( $$(date +%s%3N) - start )); \
	  grep "^short_reset:" $$log; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass short_reset, $$cycles-cycle pulses, in $$milliseconds ms"; \
	  else \
	    echo "FAIL short_reset, $$cycles-cycle pulses, in $$milliseconds ms, see $$log"; grep -m5 "ERROR" $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Sign-off run of one level, as soon as its own database and views are built. SIGNOFF_FLAGS=--record writes the
# figures to runs/signoff.csv.
#
# With RELEASE=1 the run applies the release bars, which compare the level's figures with runs/signoff.csv, and signoff
# refuses --record beside them. The figures are therefore renewed first by a run of the checks that give them
# (record-NAME, in a folder of its own), and the full run then gives the verdict and the release bars at once. The
# checks listed give every figure of the file. signoff locks the file itself, so a second lock around it deadlocks.
#
# Under make signoff (SIGNOFF_KEEP_GOING=1) a failed run leaves its status in $(BUILD_DIR)/signoff/failed, so that
# the runs and checks that follow it still run, and make signoff fails at the end.
RELEASE ?= 0
SIGNOFF_FLAGS ?=
SIGNOFF_KEEP_GOING ?= 0
RECORD_CHECKS := bench,size,placement,routing,power,slack,constrained,exceptions,sdc
signoff_mode = $(if $(filter 1,$(RELEASE)),--release,$(SIGNOFF_FLAGS))
signoff_failed_dir = $(BUILD_DIR)/signoff/failed

# $(1) run, $(2) command, in which a list with commas must stand as a variable reference
define run_signoff
	@mkdir -p $(signoff_failed_dir); rm -f $(signoff_failed_dir)/$(1)
	$(2) || { status=$$?; echo $$status > $(signoff_failed_dir)/$(1); test "$(SIGNOFF_KEEP_GOING)" = 1 || exit $$status; }
endef

# $(1) target suffix, $(2) configuration, $(3) databases and views, $(4) databases and runs that only the full run
# reads, $(5) nice prefix
define signoff_rule
.PHONY: signoff-$(1) record-$(1)
signoff-$(1): $(3) $(4) $(if $(filter 1,$(RELEASE)),record-$(1))
	$$(call run_signoff,$(2),$(5) signoff run signoff/$(2).toml -j $$(SIGNOFF_CORES) $$(signoff_mode))

record-$(1): $(3)
	$$(call run_signoff,record-$(2),$(5) signoff run signoff/$(2).toml --record --only $$(RECORD_CHECKS) \
	  -j $$(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/record-$(2))
endef
$(foreach level,$(PARTITIONS),$(eval $(call signoff_rule,$(level),$(level),views-$(level),,$(nice_prefix))))
$(eval $(call signoff_rule,bpu_top,bpu_top,final-bpu_top,$(addprefix signoff-,$(PARTITIONS)),$(nice_prefix)))

# Own checks that need no sign-off run
.PHONY: early-checks base-checks base-views
early-checks: $(addprefix stitch-,$(LEVELS)) merged-rtl
	@failed=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory scan-shift-$$level || failed=1; \
	done; \
	$(MAKE) --no-print-directory xcheck || failed=1; \
	formal/reset_proof.sh $(MERGED_DIR)/rtl || failed=1; \
	exit $$failed

# The base hierarchy's own checks, which read the sign-off runs' netlists, parasitics and drop, and its hand-off views
base-views: views-bpu_top

base-checks: $(addprefix signoff-,$(LEVELS)) base-views
	@failed=0; \
	$(MAKE) --no-print-directory -k targets flat-timing clock-skew partition-drop || failed=1; \
	$(MAKE) --no-print-directory handoff || failed=1; \
	exit $$failed

# Every level of both revisions from synthesis to GDS, the sign-off run of each, the own checks of each hierarchy and
# the hand-off views, in one make so that make -j runs them side by side. The merged revision is named first and built
# at full priority, since its bank, top and top's sign-off run are the longest chain, and the base revision at
# BASE_NICE. Every step runs, and the target fails at the end if any of them failed. SIGNOFF_REVISIONS=base leaves the
# merged revision out.
SIGNOFF_REVISIONS ?= base merged
BASE_NICE ?= 5
.PHONY: signoff
signoff:
	@failed=0; \
	rm -rf $(signoff_failed_dir); \
	$(MAKE) --no-print-directory -k SIGNOFF_KEEP_GOING=1 FLOW_NICE=$(BASE_NICE) \
	  $(if $(filter merged,$(SIGNOFF_REVISIONS)),merged-checks-all) base-checks early-checks || failed=1; \
	if ls $(signoff_failed_dir)/* > /dev/null 2>&1; then \
	  echo "Failed sign-off runs: $$(ls $(signoff_failed_dir) | tr '\n' ' ')"; failed=1; \
	fi; \
	exit $$failed

include ci.mk
include eco.mk
include targets.mk
include pins.mk
include handoff.mk
include formal.mk
