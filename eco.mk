# Merged revision: the frozen RTL with eco/merge.patch applied to a copy

MERGED_DIR := $(BUILD_DIR)/merged

.PHONY: merged-rtl merged-synth-bpu_bank merged-bench

merged-rtl:
	rm -rf $(MERGED_DIR)/rtl
	mkdir -p $(MERGED_DIR)
	cp -r rtl $(MERGED_DIR)/rtl
	cd $(MERGED_DIR) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/merge.patch

# Trial synthesis of the merged bank with the base flow's settings
merged-synth-bpu_bank: merged-rtl
	$(MAKE) synth-bpu_bank BUILD_DIR=$(MERGED_DIR) RTL_DIR=$(MERGED_DIR)/rtl

# Bench on the merged copy, after the model's worked sequences of the merged revision
merged-bench: merged-rtl
	$(MAKE) --no-print-directory bench RTL_DIR=$(MERGED_DIR)/rtl BENCH_REVISION=merged BENCH_DIR=$(MERGED_DIR)/bench
