# Own checks of the targets that signoff does not measure

TARGETS_DIR := $(BUILD_DIR)/targets
TARGETS_TIME_LIMIT ?= 1800

# Databases of the targets check, placed (3_place.odb), at which the specification counts cells and utilization, or
# final (6_final.odb)
TARGETS_STAGE ?= placed
TARGETS_REVISION ?= base

# Netlists and parasitics of the flat session, final as signoff writes them or placed as exported from 3_place.odb
FLAT_SOURCE ?= final
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_PLACED_DIR ?= $(TARGETS_DIR)/placed
flat_root = $(if $(filter placed,$(FLAT_SOURCE)),$(FLAT_PLACED_DIR),$(BUILD_DIR)/signoff)
flat_spef = $(if $(filter placed,$(FLAT_SOURCE)),estimate,{corner})
define flat_level
NETLIST_$(1) ?= $$(flat_root)/$(1)/layout/final.v
SPEF_$(1) ?= $$(flat_root)/$(1)/parasitics/$$(flat_spef).spef
endef
$(foreach level,$(LEVELS),$(eval $(call flat_level,$(level))))
flat_environment = FLAT_SOURCE=$(FLAT_SOURCE) FLAT_OUT=$(TARGETS_DIR) FLOW_HOME=$(FLOW_HOME) \
  $(foreach level,$(LEVELS),NETLIST_$(level)=$(NETLIST_$(level)) SPEF_$(level)='$(SPEF_$(level))')

# Run a check under the time limit with its log, and pass only on its own PASS line.
# $(1) tool, $(2) log, $(3) command, $(4) words that start the PASS line
define run_target_check
	command -v $(1) >/dev/null || { echo "$(4) FAIL tool $(1) not found"; exit 1; }; \
	mkdir -p $(dir $(2)); \
	echo "Running $(notdir $(basename $(2))), log in $(2)"; \
	timeout $(TARGETS_TIME_LIMIT) env $(3) 2>&1 | tee $(2); \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 124 ]; then echo "$(4) FAIL time-out after $(TARGETS_TIME_LIMIT) s"; fi; \
	if [ $$status -ne 0 ] || ! tail -1 $(2) | grep -q "^$(4) PASS"; then failed=1; fi
endef

.PHONY: targets flat-timing clock-skew flat-placed targets-cases partition-drop

# Cells, SLVT share, utilization, outlines and channels of every level
targets:
	@failed=0; \
	$(call run_target_check,$(OPENROAD),$(TARGETS_DIR)/targets.log,\
	  TARGETS_STAGE=$(TARGETS_STAGE) TARGETS_REVISION=$(TARGETS_REVISION) BUILD_DIR=$(BUILD_DIR) TARGETS_REPORT_DIR=$(TARGETS_DIR) \
	  $(foreach level,$(LEVELS),ODB_$(level)=$(ODB_$(level))) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_targets.tcl,TARGETS); \
	exit $$failed

# Netlist and placement parasitics of each placed level, for a flat session before routing
define flat_export_rule
$(FLAT_PLACED_DIR)/$(1)/layout/final.v: $(BUILD_DIR)/$(1)/3_place.odb scripts/export_placed.tcl
	@mkdir -p $(FLAT_PLACED_DIR)
	@echo "Exporting $(1) from $(BUILD_DIR)/$(1)/3_place.odb, log in $(FLAT_PLACED_DIR)/export_$(1).log"
	@LEVEL=$(1) LEVEL_DIR=$(BUILD_DIR)/$(1) EXPORT_DIR=$(FLAT_PLACED_DIR)/$(1) \
	  timeout $(TARGETS_TIME_LIMIT) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/export_placed.tcl \
	  > $(FLAT_PLACED_DIR)/export_$(1).log 2>&1 || { tail -20 $(FLAT_PLACED_DIR)/export_$(1).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call flat_export_rule,$(level))))
flat-placed: $(foreach level,$(LEVELS),$(FLAT_PLACED_DIR)/$(level)/layout/final.v)

# Setup and hold of the whole hierarchy in each mode and corner, one corner a session
flat-timing: $(if $(filter placed,$(FLAT_SOURCE)),flat-placed)
	@failed=0; \
	rm -f $(TARGETS_DIR)/flat_timing_*; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call run_target_check,sta,$(TARGETS_DIR)/flat_timing_$${mode}_$$corner.log,\
	      CORNER=$$corner MODE=$$mode $(flat_environment) sta -no_splash -threads $(NUM_CORES) -exit scripts/flat_timing.tcl,FLAT TIMING); \
	  done; \
	done; \
	{ echo "Flat timing of bpu_top from $(FLAT_SOURCE) netlists (ps, limit zero slack)"; \
	  grep -s -h -E "^(setup|hold) +(func|shift) " $(TARGETS_DIR)/flat_timing_*.rpt; \
	  grep -s -h "^FLAT FAIL" $(TARGETS_DIR)/flat_timing_*.log; } > $(TARGETS_DIR)/flat_timing.rpt; \
	cat $(TARGETS_DIR)/flat_timing.rpt; \
	exit $$failed

# Clock insertion and skew from the clk port to every sink, at each corner
clock-skew: $(if $(filter placed,$(FLAT_SOURCE)),flat-placed)
	@failed=0; \
	rm -f $(TARGETS_DIR)/clock_skew_*; \
	for corner in $(FLAT_CORNERS); do \
	  $(call run_target_check,sta,$(TARGETS_DIR)/clock_skew_$$corner.log,\
	    CORNER=$$corner MODE=func $(flat_environment) sta -no_splash -threads $(NUM_CORES) -exit scripts/clock_skew.tcl,CLOCK SKEW); \
	done; \
	{ echo "Clock clk from its port, from $(FLAT_SOURCE) netlists (ps)"; \
	  grep -s -h -E "^(insertion|skew)" $(TARGETS_DIR)/clock_skew_*.rpt; \
	  grep -s -h "^FLAT FAIL" $(TARGETS_DIR)/clock_skew_*.log; } > $(TARGETS_DIR)/clock_skew.rpt; \
	cat $(TARGETS_DIR)/clock_skew.rpt; \
	exit $$failed

# Each check on its bad input in tests/cases must fail for the stated reason
targets-cases: flat-placed
	@mkdir -p $(TARGETS_DIR)/cases
	CASE_SOURCE=$(BUILD_DIR)/bpu_top/3_place.odb CASE_ODB=$(TARGETS_DIR)/cases/bpu_top_wide_channel.odb \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) tests/cases/targets_wide_channel.tcl
	! $(MAKE) --no-print-directory targets TARGETS_STAGE=placed TARGETS_DIR=$(TARGETS_DIR)/cases \
	  ODB_bpu_top=$(TARGETS_DIR)/cases/bpu_top_wide_channel.odb
	grep -q "channel u_bank2-u_bank3 .* FAIL" $(TARGETS_DIR)/cases/targets.rpt
	! $(MAKE) --no-print-directory flat-timing FLAT_SOURCE=placed FLAT_PLACED_DIR=$(FLAT_PLACED_DIR) FLAT_CORNERS=SS FLAT_MODES=func \
	  TARGETS_DIR=$(TARGETS_DIR)/cases SPEF_bpu_index=tests/cases/flat_unmatched.spef
	grep -q "FLAT FAIL tests/cases/flat_unmatched.spef does not match the netlist" $(TARGETS_DIR)/cases/flat_timing_func_SS.log
	! $(MAKE) --no-print-directory clock-skew FLAT_SOURCE=placed FLAT_PLACED_DIR=$(FLAT_PLACED_DIR) FLAT_CORNERS=SS \
	  TARGETS_DIR=$(TARGETS_DIR)/cases SPEF_bpu_index=tests/cases/flat_unmatched.spef
	grep -q "FLAT FAIL tests/cases/flat_unmatched.spef does not match the netlist" $(TARGETS_DIR)/cases/clock_skew_SS.log
	@echo "targets-cases: every check failed on its bad input"

# Worst static drop at each partition's supply pins, from the top's sign-off run
partition-drop:
	@failed=0; \
	$(call run_target_check,python3,$(TARGETS_DIR)/partition_drop.log,python3 scripts/partition_drop.py $(BUILD_DIR)/signoff/bpu_top/ir,PARTITION DROP); \
	exit $$failed
