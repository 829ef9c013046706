# Mutant proofs

MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_JOBS = tb/mutants/m2.job tb/mutants/m14.job tb/mutants/m18.job tb/mutants/m100.job
.PHONY: mutant-proofs mutant-proofs-selftest

# Prove each surviving mutant equivalent to the RTL, and fail unless every proof passes
mutant-proofs:
	MUTANT_PROOF_RUN='$(MUTANT_PROOF_RUN)' tb/mutants/run_proofs.sh --out $(MUTANT_PROOF_DIR) $(MUTANT_JOBS)

# Prove a mutant that the bench catches, which must differ
mutant-proofs-selftest:
	MUTANT_PROOF_RUN='$(MUTANT_PROOF_RUN)' tb/mutants/run_proofs.sh --out $(MUTANT_PROOF_DIR) --selftest
