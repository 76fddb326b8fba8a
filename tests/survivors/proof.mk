# Equivalence proofs of survivor mutants of the cursor

PROOF_FOLDER = $(BUILD)/survivor_proofs
PROOF_MUTANTS = slice_cancel_pending_one slice_cancel_pending_zero
PROOF_SECONDS = 1200
PROOF_FILES = rtl/slice/mdf_cursor.sv rtl/common/mdf_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv \
	tests/survivors/cursor_miter.sv tests/survivors/cursor_equivalence.sby

.PHONY: survivor-proofs

# The proof covers every instance, so a mutant's instance gate is tied on.
# A mutant is equivalent only when the prover closes both the base case and the induction.
survivor-proofs:
	@failed=0; for mutant in $(PROOF_MUTANTS); do \
		folder=$(PROOF_FOLDER)/$$mutant; \
		patch_file=tests/survivors/$$mutant.patch; \
		rm -rf $$folder; mkdir -p $$folder/copy; \
		cp $(PROOF_FILES) $$folder/; \
		cp -r rtl $$folder/copy/; \
		if [ "$$(grep '^+++ ' $$patch_file 2>/dev/null | cut -d' ' -f2 | sort -u)" != "b/rtl/slice/mdf_cursor.sv" ]; then \
			echo "$$mutant: the patch must change rtl/slice/mdf_cursor.sv alone"; failed=1; continue; fi; \
		if ! patch -s -p1 --batch -d $$folder/copy < $$patch_file; then \
			echo "$$mutant: the patch does not apply"; failed=1; continue; fi; \
		sed -e 's/^module mdf_cursor /module mdf_cursor_mutant /' \
			-e "s/^    initial mutated = .*;/    assign mutated = 1'b1;/" \
			$$folder/copy/rtl/slice/mdf_cursor.sv > $$folder/mutant.sv; \
		echo "$$mutant: proving the mutated cursor equal to the original"; \
		( cd $$folder && timeout $(PROOF_SECONDS) sby -f cursor_equivalence.sby > proof.log 2>&1 ); \
		status=$$?; \
		grep -E 'summary: (engine|successful|counterexample|  failed)' $$folder/proof.log | sed "s/^.*summary: /$$mutant:   /"; \
		if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $$folder/proof.log; then echo "$$mutant: EQUIVALENT"; \
		else echo "$$mutant: NOT PROVED (exit $$status), $$folder/proof.log"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "SURVIVOR PROOFS FAIL"; exit 1; fi; \
	echo "SURVIVOR PROOFS PASS"
