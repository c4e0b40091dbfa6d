# Pin order of each level, the file that chip integration places the block by

PIN_ORDER_DIR := doc/pins
PIN_ORDER_CASES ?= $(BUILD_DIR)/pin-order-cases
pin_check = LEVEL=bpu_index LEVEL_DIR=$(BUILD_DIR)/bpu_index PIN_ORDER_FILE=$(1) \
  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(PIN_ORDER_CASES)/$(2).log 2>&1

.PHONY: pin-order pin-order-cases $(addprefix pin-order-,$(LEVELS))

# Write doc/pins/LEVEL.pins from the routed database, which must exist
pin-order: $(addprefix pin-order-,$(LEVELS))

$(addprefix pin-order-,$(LEVELS)): pin-order-%:
	LEVEL=$* PIN_ORDER_ODB=$(BUILD_DIR)/$*/6_final.odb PIN_ORDER_FILE=$(PIN_ORDER_DIR)/$*.pins \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/pin_order.tcl

# The floorplan check of the placed index unit must fail on a pin order with one port moved by a track and on a
# missing one. The moved case is made from the committed file, lookup_valid one M5 track (0.048 um) east.
pin-order-cases:
	@mkdir -p $(PIN_ORDER_CASES)
	awk '$$NF == "lookup_valid" { $$2 = sprintf("%.3f", $$2 + 0.048); moved++ } { print } END { exit moved != 1 }' \
	  $(PIN_ORDER_DIR)/bpu_index.pins > $(PIN_ORDER_CASES)/moved.pins
	! $(call pin_check,$(PIN_ORDER_CASES)/moved.pins,moved)
	grep -q "^FAIL  .* 1 differ: {lookup_valid at {south " $(PIN_ORDER_CASES)/moved.log
	! $(call pin_check,$(PIN_ORDER_CASES)/absent.pins,missing)
	grep -q "^FAIL  pin order $(PIN_ORDER_CASES)/absent.pins missing" $(PIN_ORDER_CASES)/missing.log
	@echo "pin-order-cases: the pin order check failed on each bad input"
