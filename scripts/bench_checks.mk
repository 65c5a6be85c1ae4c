.PHONY: bench-check-negative

# the locator hold check stops a bench run, in both simulators, on RTL that breaks the hold
bench-check-negative:
	THREADS=$(NUM_CORES) scripts/bench_check_negative.sh
