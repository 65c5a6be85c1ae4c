# Proofs that hold the memory clock gates of the low-power revision to release 1.1 and settle the
# mutants that survive in them, and the release's bench on the revision's RTL
LP_PROOF_BUILD ?= build/lp/proof
LP_PROOF_SOURCE = $(LP_PROOF_BUILD)/src
LP_PROOF_PATCHES ?= lp/memory_clock_gates.patch
LP_PROOF_JOBS ?= 4
LP_BENCH_SOURCE ?= $(LP_SOURCE)
LP_BENCH_BUILD ?= build/lp/bench
# the simulator runs a thread of its own beside those that simulate, so 3 keeps a run on four
LP_BENCH_THREADS ?= 3

.PHONY: lp-proof lp-proof-negative lp-mutant-proof lp-mutant-proof-negative lp-bench

# ECO 1's sources with the memory clock gates alone, so that the proofs see no other change of
# the revision
$(LP_PROOF_SOURCE)/.patched: $(ECO_SOURCE)/.patched $(LP_PROOF_PATCHES)
	rm -rf $(LP_PROOF_SOURCE)
	mkdir -p $(LP_PROOF_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(LP_PROOF_SOURCE)/
	for patch in $(LP_PROOF_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -F0 -d $(LP_PROOF_SOURCE) < $$patch || exit 1; done
	touch $@

# every memory wrapper with its gates and macro against the release's, the patched levels with
# the release's wrapper bodies against the release, and every macro clock pin on a gate of its own
lp-proof: $(LP_PROOF_SOURCE)/.patched
	mkdir -p $(LP_PROOF_BUILD)
	python3 tests/memory_clock_gates/prove.py --release $(ECO_SOURCE) --patched $(LP_PROOF_SOURCE) \
		--build $(LP_PROOF_BUILD) --jobs $(LP_PROOF_JOBS) > $(LP_PROOF_BUILD)/prove.log 2>&1; \
		status=$$?; cat $(LP_PROOF_BUILD)/prove.log; exit $$status

# wrong copies of the gates and their wiring, each of which its check must find
lp-proof-negative: $(LP_PROOF_SOURCE)/.patched
	mkdir -p $(LP_PROOF_BUILD)/negative
	python3 tests/memory_clock_gates/prove.py --release $(ECO_SOURCE) --patched $(LP_PROOF_SOURCE) \
		--build $(LP_PROOF_BUILD)/negative --jobs $(LP_PROOF_JOBS) --wrong tests/memory_clock_gates/wrong_gates.toml \
		> $(LP_PROOF_BUILD)/negative/prove.log 2>&1; \
		status=$$?; cat $(LP_PROOF_BUILD)/negative/prove.log; exit $$status

# survivors of the revision's mutant runs against the revision's own sources, with the full
# memory models; one thread a job
LP_MUTANT_PROOF_BUILD ?= build/lp/mutant_proof
LP_MUTANT_PROOF_JOBS ?= 2
lp_mutant_prove = python3 tests/memory_clock_gates/prove_mutants.py --source $(LP_SOURCE) --jobs $(LP_MUTANT_PROOF_JOBS)

lp-mutant-proof: $(LP_SOURCE)/.patched
	mkdir -p $(LP_MUTANT_PROOF_BUILD)
	$(lp_mutant_prove) --build $(LP_MUTANT_PROOF_BUILD) > $(LP_MUTANT_PROOF_BUILD)/prove.log 2>&1; \
		status=$$?; cat $(LP_MUTANT_PROOF_BUILD)/prove.log; exit $$status

# wrong copies beside the survivors, each of which the same miter must find to differ
lp-mutant-proof-negative: $(LP_SOURCE)/.patched
	mkdir -p $(LP_MUTANT_PROOF_BUILD)/negative
	$(lp_mutant_prove) --build $(LP_MUTANT_PROOF_BUILD)/negative --config tests/memory_clock_gates/wrong_mutants.toml \
		> $(LP_MUTANT_PROOF_BUILD)/negative/prove.log 2>&1; \
		status=$$?; cat $(LP_MUTANT_PROOF_BUILD)/negative/prove.log; exit $$status

# every run of release 1.1's bench in four states on the revision's RTL, all its patches applied,
# as the ECO's runs, and its output against the same runs on release 1.1's RTL
lp-bench: export SIM_THREADS = $(LP_BENCH_THREADS)
lp-bench: eco-sources lp-sources
	scripts/lp_bench.sh $(ECO_SOURCE) $(LP_BENCH_SOURCE) $(LP_BENCH_BUILD)
