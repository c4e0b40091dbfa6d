# Continuous integration checks

SIGNOFF_CORES ?= 4

.PHONY: ci ci-reset-proof ci-frozen-cases ci-function-bpu_bank-merged ci-function-bpu_top ci-function-bpu_bank ci-function-bpu_index ci-bench-merged ci-early-bpu_bank ci-early-bpu_index ci-early-bpu_top xcheck

ci: ci-function-bpu_top ci-function-bpu_bank ci-function-bpu_index ci-function-bpu_bank-merged ci-bench-merged ci-frozen-cases check-bpu_bank scan-shift-bpu_bank ci-early-bpu_bank ci-early-bpu_index ci-early-bpu_top xcheck ci-reset-proof
	@echo "ci: every check passed"

# Bench and mutants of each level, the partitions tested where they stand
$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/ci-function-$*

# Bench, coverage and mutants of the merged bank, on the copy of the RTL that the merged bench made. It waits for that
# bench, since a second copy made beside it would replace the files under its build.
ci-function-bpu_bank-merged: ci-bench-merged
	signoff run signoff/bpu_bank-merged.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/ci-function-bpu_bank-merged

# Bench on the merged revision's copy of the RTL, after the model's worked sequences
ci-bench-merged:
	$(MAKE) --no-print-directory merged-bench

# Credit loop proof through a core reset, on the merged copy that the merged bench made, for the reason above
ci-reset-proof: ci-bench-merged
	formal/reset_proof.sh $(MERGED_DIR)/rtl

# The merged revision's comparison of macro placement and power grid, on the placed bank and a copy with a moved SRAM
ci-frozen-cases: place-bpu_bank
	$(MAKE) --no-print-directory merged-frozen-cases FROZEN_CASE_SOURCE=$(BUILD_DIR)/bpu_bank/3_place.odb

# Constraints and taps of the main partition after global placement
ci-early-bpu_bank: global_place-bpu_bank
	signoff run signoff/bpu_bank.toml --early $(BUILD_DIR)/bpu_bank/3_1_global_place.odb -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/ci-early-bpu_bank

# Constraints of the other levels on their synthesized netlists
ci-early-bpu_index: synth-bpu_index
	signoff run signoff/bpu_index.toml --early $(BUILD_DIR)/bpu_index/1_synth.v -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/ci-early-bpu_index

ci-early-bpu_top: synth-bpu_top
	signoff run signoff/bpu_top.toml --early $(BUILD_DIR)/bpu_top/1_synth.v -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/ci-early-bpu_top

# No control output unknown after reset
xcheck:
	scripts/check_xprop.sh
