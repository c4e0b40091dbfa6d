# Merged revision: the frozen RTL with eco/merge.patch applied to a copy, built through the same flow in a build folder
# of its own with the base's outline, pins, macro placement and power grid. The index unit's RTL is unchanged, so the
# merged top reuses the base's index unit, views and database included.

MERGED_DIR := $(BUILD_DIR)/merged
MERGED_REUSED := bpu_index
MERGED_NICE ?= 0
MERGED_THREADS ?= bpu_bank_threads=7
MERGED_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(MERGED_DIR) RTL_DIR=$(MERGED_DIR)/rtl \
  REUSED_PARTITIONS='$(MERGED_REUSED)' REUSED_BUILD_DIR=$(BUILD_DIR) FLOW_NICE=$(MERGED_NICE) $(MERGED_THREADS)
merged_nice_prefix = $(if $(filter-out 0,$(MERGED_NICE)),nice -n $(MERGED_NICE))

.PHONY: merged-rtl merged-synth-bpu_bank merged-bench merged-final-bpu_bank merged-final-bpu_top \
  merged-signoff-bpu_bank merged-signoff-bpu_top merged-frozen merged-frozen-cases merged-checks merged-signoff

# The merged RTL, and the design descriptions that its sign-off reads: the base's, with every rtl/ file taken from
# the copy (generated here; the base's designs/ and design.json stay the source)
merged-rtl:
	rm -rf $(MERGED_DIR)/rtl
	mkdir -p $(MERGED_DIR)/designs
	cp -r rtl $(MERGED_DIR)/rtl
	cd $(MERGED_DIR) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/merge.patch
	for design in design.json designs/bpu_bank.json; do \
	  python3 -c 'import json, sys; rtl = sys.argv[2]; \
	    fix = lambda v: [rtl + f[4:] if isinstance(f, str) and f.startswith("rtl/") else f for f in v] if isinstance(v, list) else walk(v); \
	    walk = lambda d: {k: fix(v) for k, v in d.items()} if isinstance(d, dict) else d; \
	    print(json.dumps(walk(json.load(open(sys.argv[1]))), indent=2))' $$design $(MERGED_DIR)/rtl/ \
	    > $(MERGED_DIR)/designs/$$(basename $$design) || exit 1; \
	done

# Trial synthesis of the merged bank with the base flow's settings
merged-synth-bpu_bank: merged-rtl
	$(MERGED_MAKE) synth-bpu_bank

# Bench on the merged copy, after the model's worked sequences of the merged revision
merged-bench: merged-rtl
	$(MAKE) --no-print-directory bench RTL_DIR=$(MERGED_DIR)/rtl BENCH_REVISION=merged BENCH_DIR=$(MERGED_DIR)/bench

# The merged bank and top from synthesis to GDS, and their views
merged-final-bpu_bank: merged-rtl
	$(MERGED_MAKE) views-bpu_bank

merged-final-bpu_top: merged-final-bpu_bank views-bpu_index
	$(MERGED_MAKE) final-bpu_top

# Sign-off runs of the merged revision. Their [frozen] start is the base's final database, and the top's run reads
# the runs of the partitions that it places.
$(eval $(call signoff_rule,merged-bpu_bank,bpu_bank-merged,merged-final-bpu_bank,final-bpu_bank,$(merged_nice_prefix)))
$(eval $(call signoff_rule,merged-bpu_top,bpu_top-merged,merged-final-bpu_top,final-bpu_top signoff-merged-bpu_bank signoff-bpu_index,$(merged_nice_prefix)))
merged-signoff-bpu_bank: signoff-merged-bpu_bank
merged-signoff-bpu_top: signoff-merged-bpu_top

# Macro placement and power grid of each merged level against the base's final database
FROZEN_CASES := $(MERGED_DIR)/frozen-cases
frozen_check = BASE_ODB=$(1) REVISION_ODB=$(2) $(OPENROAD) -no_init -no_splash -exit scripts/compare_frozen.tcl
merged-frozen:
	@failed=0; \
	for level in bpu_bank bpu_top; do \
	  $(call frozen_check,$(BUILD_DIR)/$$level/6_final.odb,$(MERGED_DIR)/$$level/6_final.odb) \
	    > $(MERGED_DIR)/$$level/frozen.log 2>&1; \
	  status=$$?; cat $(MERGED_DIR)/$$level/frozen.log; \
	  if [ $$status -ne 0 ] || ! tail -1 $(MERGED_DIR)/$$level/frozen.log | grep -q "^FROZEN PASS"; then failed=1; fi; \
	done; \
	exit $$failed

# The comparison must pass on a database against itself and fail on a copy of it with one SRAM moved by one placement
# site. CI gives it the placed bank.
FROZEN_CASE_SOURCE ?= $(BUILD_DIR)/bpu_bank/6_final.odb
merged-frozen-cases:
	@mkdir -p $(FROZEN_CASES)
	$(call frozen_check,$(FROZEN_CASE_SOURCE),$(FROZEN_CASE_SOURCE)) > $(FROZEN_CASES)/same.log 2>&1
	tail -1 $(FROZEN_CASES)/same.log | grep -q "^FROZEN PASS"
	CASE_SOURCE=$(FROZEN_CASE_SOURCE) CASE_ODB=$(FROZEN_CASES)/moved_macro.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/frozen_moved_macro.tcl
	! $(call frozen_check,$(FROZEN_CASE_SOURCE),$(FROZEN_CASES)/moved_macro.odb) > $(FROZEN_CASES)/moved_macro.log 2>&1
	grep -q "^FROZEN FAIL macro .* moved" $(FROZEN_CASES)/moved_macro.log
	@echo "merged-frozen-cases: the comparison failed on the moved macro"

# Own checks of the merged hierarchy: targets at placement, flat timing and clock tree from the sign-off netlists
merged_flat = $(foreach level,bpu_bank bpu_top,NETLIST_$(level)=$(BUILD_DIR)/signoff/$(level)-merged/layout/final.v \
  SPEF_$(level)='$(BUILD_DIR)/signoff/$(level)-merged/parasitics/{corner}.spef')
merged-checks:
	@failed=0; \
	$(MAKE) --no-print-directory -k targets TARGETS_REVISION=merged TARGETS_DIR=$(MERGED_DIR)/targets \
	  ODB_bpu_bank=$(MERGED_DIR)/bpu_bank/3_place.odb ODB_bpu_top=$(MERGED_DIR)/bpu_top/3_place.odb || failed=1; \
	$(MAKE) --no-print-directory -k flat-timing clock-skew TARGETS_DIR=$(MERGED_DIR)/targets $(merged_flat) || failed=1; \
	exit $$failed

# The merged hierarchy's own checks and hand-off views, which read its sign-off runs' netlists and parasitics. The
# top's views are written while its sign-off runs go on.
.PHONY: merged-views merged-checks-all
merged-views: merged-final-bpu_top
	$(MERGED_MAKE) views-bpu_top

merged-checks-all: signoff-merged-bpu_top signoff-merged-bpu_bank signoff-bpu_index merged-views
	@failed=0; \
	$(MAKE) --no-print-directory -k merged-frozen merged-checks || failed=1; \
	$(MERGED_MAKE) handoff HANDOFF_DIR=$(MERGED_DIR)/handoff HANDOFF_TOP_SIGNOFF=bpu_top-merged \
	  HANDOFF_SIGNOFF_DIR=$(BUILD_DIR)/signoff || failed=1; \
	exit $$failed

# The merged revision's sign-off runs and own checks. Every step runs, and the target fails at the end if one failed.
merged-signoff:
	@failed=0; \
	$(MAKE) --no-print-directory -k merged-signoff-bpu_bank merged-signoff-bpu_top || failed=1; \
	$(MAKE) --no-print-directory -k merged-frozen merged-checks || failed=1; \
	exit $$failed

# Worst setup path at SS of each read-modify-write and fold region of the merged bank, for the run records. It fails
# where a region has no path, as on the index unit (LEVEL=bpu_index), which has none of these registers.
.PHONY: merged-rmw-paths
merged-rmw-paths:
	LEVEL=bpu_bank LEVEL_DIR=$(MERGED_DIR)/bpu_bank $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/rmw_paths.tcl

# Cells that update merging adds to a queue, a table half and a bank, mapped at the slow corner, for the merged
# revision's planned size in the specification
.PHONY: merged-size
merged-size: merged-rtl
	scripts/merged_size.sh $(RTL_DIR) $(MERGED_DIR)/rtl $(MERGED_DIR)/size
