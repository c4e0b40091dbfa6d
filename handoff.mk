# Hand-off views for chip integration, collected from one build folder after its sign-off runs:
#   bpu_top/      GDS, abstract LEF, Liberty at SS, TT and FF (one corner a session, clock ports undriven), netlist,
#                 SPEF at SS and FF as sign-off extracted them, SDC by mode with the files that they source, pin order
#   bpu_bank/, bpu_index/
#                 abstract LEF, Liberty at SS, TT and FF, and the port budgets: the partition's SDC by mode
# HANDOFF_TOP_SIGNOFF names the sign-off folder in HANDOFF_SIGNOFF_DIR that the SPEF comes from (bpu_top, or
# bpu_top-merged for the merged revision). A file that is missing stops the target.

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_TOP_SIGNOFF ?= bpu_top
HANDOFF_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff
handoff: views-bpu_top $(addprefix views-,$(filter-out $(REUSED_PARTITIONS),$(PARTITIONS)))
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,$(LEVELS))
	cp $(BUILD_DIR)/bpu_top/6_final.gds $(HANDOFF_DIR)/bpu_top/bpu_top.gds
	cp $(BUILD_DIR)/bpu_top/6_final.v $(HANDOFF_DIR)/bpu_top/bpu_top.v
	cp $(BUILD_DIR)/bpu_top/views/bpu_top.lef $(addprefix $(BUILD_DIR)/bpu_top/views/bpu_top_,$(addsuffix .lib,$(HANDOFF_CORNERS))) \
	  $(HANDOFF_DIR)/bpu_top/
	for corner in SS FF; do \
	  cp $(HANDOFF_SIGNOFF_DIR)/$(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_DIR)/bpu_top/bpu_top_$$corner.spef || exit 1; \
	done
	mkdir -p $(HANDOFF_DIR)/bpu_top/constraints
	cp constraints/bpu_top.func.sdc constraints/bpu_top.shift.sdc constraints/bpu_top.sdc constraints/top.sdc \
	  $(HANDOFF_DIR)/bpu_top/constraints/
	cp $(PIN_ORDER_DIR)/bpu_top.pins $(HANDOFF_DIR)/bpu_top/
	for level in $(PARTITIONS); do \
	  dir=$$(if echo " $(REUSED_PARTITIONS) " | grep -q " $$level "; then echo $(REUSED_BUILD_DIR); else echo $(BUILD_DIR); fi)/$$level; \
	  cp $$dir/views/$$level.lef $(foreach corner,$(HANDOFF_CORNERS),$$dir/views/$${level}_$(corner).lib) \
	    $(HANDOFF_DIR)/$$level/ || exit 1; \
	  mkdir -p $(HANDOFF_DIR)/$$level/constraints; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc constraints/$$level.sdc constraints/partition.sdc \
	    $(HANDOFF_DIR)/$$level/constraints/ || exit 1; \
	  cp $(PIN_ORDER_DIR)/$$level.pins $(HANDOFF_DIR)/$$level/ || exit 1; \
	done
	cd $(HANDOFF_DIR) && find . -type f | sort | xargs sha256sum > SHA256SUMS
	@echo "Hand-off views in $(HANDOFF_DIR):"; cd $(HANDOFF_DIR) && find . -type f | sort
