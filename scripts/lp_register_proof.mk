# Output proofs of the register clock gates of the low-power revision. The sources with the memory
# clock gates alone are compared with those with the register gates too, both with the memory
# wrappers' release bodies. The min-sum slice runs with fewer lanes and every macro with fewer words,
# because signal correspondence on the full slice did not finish in the time given to it. The row
# lane is proved with its submodules cut out, and holds only if the slice and row buffer proofs
# pass in the same run.
LP_REGISTER_PROOF_BUILD ?= build/lp/register_proof
LP_REGISTER_PROOF_JOBS ?= 2
LP_REGISTER_PROOF_LANES ?= 16
LP_REGISTER_PROOF_WORDS ?= 2
LP_REGISTER_PROOF_LIMIT ?= 300
lp_register_prove = python3 tests/register_clock_gates/prove.py --release $(ECO_SOURCE) \
	--reference $(LP_PROOF_SOURCE) --patched $(LP_SOURCE) --jobs $(LP_REGISTER_PROOF_JOBS) \
	--lanes $(LP_REGISTER_PROOF_LANES) --words $(LP_REGISTER_PROOF_WORDS) --limit $(LP_REGISTER_PROOF_LIMIT)

.PHONY: lp-register-proof lp-register-proof-negative

# every output of the min-sum slice, the row buffer and the partition, and the staged registers under
# their valid
lp-register-proof: $(LP_PROOF_SOURCE)/.patched $(LP_SOURCE)/.patched
	mkdir -p $(LP_REGISTER_PROOF_BUILD)
	$(lp_register_prove) --build $(LP_REGISTER_PROOF_BUILD) > $(LP_REGISTER_PROOF_BUILD)/prove.log 2>&1; \
		status=$$?; cat $(LP_REGISTER_PROOF_BUILD)/prove.log; exit $$status

# wrong load enables and readers, each of which the proof must find
lp-register-proof-negative: $(LP_PROOF_SOURCE)/.patched $(LP_SOURCE)/.patched
	mkdir -p $(LP_REGISTER_PROOF_BUILD)/negative
	$(lp_register_prove) --build $(LP_REGISTER_PROOF_BUILD)/negative \
		--wrong tests/register_clock_gates/wrong_loads.toml > $(LP_REGISTER_PROOF_BUILD)/negative/prove.log 2>&1; \
		status=$$?; cat $(LP_REGISTER_PROOF_BUILD)/negative/prove.log; exit $$status
