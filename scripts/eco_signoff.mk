# The project's own checks on the ECO'd top, as on the release's top: its sign-off run's layout
# and parasitics beside the partition's, the patched RTL and testbench, and the ECO stage's
# netlist. The partition is unchanged, so its layouts and runs are the release's.
ECO_CHECKS_DIR ?= build/eco1_checks
ECO_SIM_TOP_FINAL ?= $(ECO_RESULTS)/6_final.v

.PHONY: eco-layout-checks eco-sim-checks eco-doc-checks eco-doc-update eco-four-state eco-scan-shift eco-latency

eco_layout_settings = LAYOUT_TOP_RUN=$(ECO_SIGNOFF_OUT) FLAT_TIMING_DIR=$(ECO_CHECKS_DIR)/flat_timing \
	LAYOUT_CHECKS_DIR=$(ECO_CHECKS_DIR)/layout_checks BUDGETS_DIR=$(ECO_CHECKS_DIR)/budgets \
	PIN_ORDER_TOP_LEF=$(HANDOFF_DIR)/$(TOP).lef PIN_ORDER_LANE_LEF=$(HANDOFF_DIR)/$(LANE).lef

# flat timing of both levels, the targets and the bus plan
eco-layout-checks:
	$(MAKE) --no-print-directory layout-checks $(eco_layout_settings)

# the bus plan, budgets and pin order held to the ECO'd layout and its hand-off abstracts
eco-doc-checks:
	$(MAKE) --no-print-directory doc-checks $(eco_layout_settings)

# the same three documents rewritten from the ECO'd layout
eco-doc-update:
	$(MAKE) --no-print-directory bus-plan BUS_PLAN_UPDATE=1 $(eco_layout_settings)
	$(MAKE) --no-print-directory budgets BUDGETS_UPDATE=1 $(eco_layout_settings)
	$(MAKE) --no-print-directory pin-order $(eco_layout_settings)

# every run of the patched testbench on the patched RTL in four states
eco-four-state: eco-sources
	FOUR_STATE_DESIGN=designs/$(ECO).json FOUR_STATE_WORK=$(ECO_CHECKS_DIR)/four_state scripts/sim_four_state.sh

# A flush of every chain of the ECO'd top with the partition's netlist. The chain trace fails
# on a scan flop that lies on no chain, and the top's own segment must have grown by exactly
# the registers of the ECO's cells.
eco-scan-shift: $(ECO_SIM_TOP_FINAL) $(SIM_TOP_FINAL) $(SIM_LANE_FINAL)
	SCAN_SHIFT_WORK=$(ECO_CHECKS_DIR)/scan_shift scripts/sim_scan_shift.sh $(TOP) $(ECO_SIM_TOP_FINAL) $(SIM_LANE_FINAL)
	@python3 scripts/sim_netlist.py chains --top $(TOP) $(SIM_TOP_FINAL) $(SIM_LANE_FINAL) \
		> $(ECO_CHECKS_DIR)/scan_shift/release_chains.txt
	@released=$$(awk '$$2 == "$(TOP):" {print $$3}' $(ECO_CHECKS_DIR)/scan_shift/release_chains.txt); \
	changed=$$(awk '$$2 == "$(TOP):" {print $$3}' $(ECO_CHECKS_DIR)/scan_shift/$(TOP)/chains.txt); \
	added=$$(grep -cE '^\s*(DFF|SDF)[A-Za-z0-9]*_ASAP7_75t_' $(ECO_CELLS)); \
	echo "scan registers of $(TOP): $$released released, $$changed after the ECO, $$added added by it"; \
	if [ -z "$$released" ] || [ -z "$$changed" ] || [ "$${added:-0}" -eq 0 ] || [ $$((changed - released)) -ne "$$added" ]; then \
		echo "scan registers of the ECO: FAIL"; exit 1; fi; \
	echo "scan registers of the ECO: PASS"

# outer loop and pass-through latency of the ECO'd top with the partition, patched testbench
eco-latency: eco-sources $(ECO_SIM_TOP_FINAL) $(SIM_LANE_FINAL)
	LATENCY_BENCH=$(ECO_SOURCE)/tb LATENCY_WORK=$(ECO_CHECKS_DIR)/latency \
		scripts/sim_latency.sh $(ECO_SIM_TOP_FINAL) $(SIM_LANE_FINAL)

# all three run whatever the others give, and the target fails if any of them failed
eco-sim-checks:
	@status=0; \
	for check in eco-four-state eco-scan-shift eco-latency; do \
		$(MAKE) --no-print-directory $$check || { echo "eco-sim-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status
