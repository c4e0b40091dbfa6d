# Formal proof of the credit loop through a core reset

.PHONY: reset-proof

reset-proof: merged-rtl
	formal/reset_proof.sh $(MERGED_DIR)/rtl
