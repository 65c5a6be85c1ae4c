.PHONY: eco-bench-negative

# the ECO's bench against wrong copies of the FRAME_FLIPS logic, each of which some run must fail
eco-bench-negative: eco-sources
	scripts/eco_bench_negative.sh
