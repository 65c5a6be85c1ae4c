MUTANT_PROOFS_BUILD ?= build/mutant_proofs
MUTANT_PROOFS_JOBS ?= 4
MUTANT_PROOFS_ARGS ?=

.PHONY: mutant-proofs

# every survivor of the sign-off's mutant runs reaches its recorded verdict, and the controls
# are found to differ; MUTANT_PROOFS_ARGS="--only NAME ..." runs some of them
mutant-proofs:
	mkdir -p $(MUTANT_PROOFS_BUILD)
	python3 tests/mutants/prove.py --build $(MUTANT_PROOFS_BUILD) --jobs $(MUTANT_PROOFS_JOBS) $(MUTANT_PROOFS_ARGS) \
		> $(MUTANT_PROOFS_BUILD)/prove.log 2>&1; \
		status=$$?; tail -n 20 $(MUTANT_PROOFS_BUILD)/prove.log; exit $$status
