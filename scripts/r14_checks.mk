# own checks of release 1.4's top with the revision's partition
R14_PERIOD = 1000
R14_CHECKS_DIR = build/$(R14)_checks
R14_TOP_FINAL ?= $(R14_TOP_SIGNOFF_OUT)/layout/final.v
R14_LANE_FINAL ?= $(LP_LANE_FINAL)
R14_HANDOFF_DIR ?= $(HANDOFF_DIR)_$(R14)
R14_HANDOFF_WORK = $(HANDOFF_WORK)_$(R14)
R14_RUN ?= the release 1.4 run (run 31)
R14_RUN_BUS_PLAN ?= built and signed off in $(R14_RUN)
R14_RUN_BUDGETS ?= release 1.4's top and the low-power revision's partition, with their sign-off runs of $(R14_RUN)

# The layout checks are the grade's targets, given release 1.4's top run, the revision's partition
# run, views and outline in the revision's folder, and 1,000 ps.
r14_grade_settings = GRADE=$(R14) GRADE_PERIOD=$(R14_PERIOD) GRADE_DIR=$(LP_DIR) \
	GRADE_CHECKS_DIR=$(R14_CHECKS_DIR) GRADE_LANE_SIGNOFF_OUT=$(LP_LANE_SIGNOFF_OUT) \
	GRADE_TOP_SIGNOFF_OUT=$(R14_TOP_SIGNOFF_OUT) GRADE_HANDOFF_DIR=$(R14_HANDOFF_DIR) \
	GRADE_RUN_BUS_PLAN="$(R14_RUN_BUS_PLAN)" GRADE_RUN_BUDGETS="$(R14_RUN_BUDGETS)"

R14_LAYOUT_TARGETS = r14-flat-timing r14-targets r14-bus-plan r14-budgets

.PHONY: $(R14_LAYOUT_TARGETS) r14-pin-order r14-layout-checks r14-doc-checks r14-doc-update \
	r14-four-state r14-scan-shift r14-latency r14-sim-checks r14-bench-negative r14-handoff r14-check-handoff

$(R14_LAYOUT_TARGETS):
	@$(MAKE) --no-print-directory $(patsubst r14-%,grade-%,$@) $(r14_grade_settings)

# the pin order of both levels from the release's hand-off abstracts, which must equal release 1.1's
r14-pin-order:
	@$(MAKE) --no-print-directory grade-pin-order PIN_ORDER_CHECK=1 $(r14_grade_settings)

# all three run whatever the others give, and the target fails if any of them failed
r14-layout-checks:
	@status=0; \
	for check in r14-flat-timing r14-targets r14-bus-plan; do \
		$(MAKE) --no-print-directory $$check || { echo "r14-layout-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

r14-doc-checks:
	@status=0; \
	for check in "r14-bus-plan BUS_PLAN_CHECK=1" r14-budgets r14-pin-order; do \
		$(MAKE) --no-print-directory $$check || { echo "r14-doc-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

r14-doc-update:
	$(MAKE) --no-print-directory r14-bus-plan BUS_PLAN_UPDATE=1
	$(MAKE) --no-print-directory r14-budgets BUDGETS_UPDATE=1

# every run of the patched bench on the patched RTL in four states
r14-four-state: r14-sources
	FOUR_STATE_DESIGN=designs/$(TOP)_$(R14).json FOUR_STATE_WORK=$(R14_CHECKS_DIR)/four_state \
		scripts/sim_four_state.sh

# a flush of every chain of both levels; spare flops must lie on no chain
r14_scan_shift = SCAN_SHIFT_WORK=$(R14_CHECKS_DIR)/scan_shift SCAN_SHIFT_SPARES='$(LP_SPARE_FLOPS)' \
	SCAN_SHIFT_MEMORY_CLOCKS=1 scripts/sim_scan_shift.sh

r14-scan-shift:
	@status=0; \
	$(r14_scan_shift) $(LANE) $(R14_LANE_FINAL) || status=1; \
	$(r14_scan_shift) $(TOP) $(R14_TOP_FINAL) $(R14_LANE_FINAL) || status=1; \
	exit $$status

# outer loop and pass-through latency of the final netlists, with the patched bench
r14-latency: r14-sources
	LATENCY_BENCH=$(R14_SOURCE)/tb LATENCY_WORK=$(R14_CHECKS_DIR)/latency \
		scripts/sim_latency.sh $(R14_TOP_FINAL) $(R14_LANE_FINAL)

r14-sim-checks:
	@status=0; \
	for check in r14-four-state r14-scan-shift r14-latency; do \
		$(MAKE) --no-print-directory $$check || { echo "r14-sim-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# the patched bench fails on the release's RTL without the mends and on copies that leave one out
r14-bench-negative: r14-sources eco2-sources
	DESIGN=designs/$(TOP)_$(R14).json SIM_THREADS=$(or $(SIM_THREADS),4) scripts/r14_bench_negative.sh

# Release 1.4's hand-off beside the others: its top and the revision's partition, in
# build/handoff_r14 with a manifest and read-back check of its own.
R14_ORIGIN = release 1.4: release 1.3's RTL with the interrupt cause ROW_FAILED and the mends of four faults at the top's ports, its top synthesized and laid out again at 1,000 ps in release 1.3's outline, pins and grid against the low-power revision's partition

r14-handoff:
	$(r14_make) handoff HANDOFF_DIR=$(R14_HANDOFF_DIR) HANDOFF_WORK=$(R14_HANDOFF_WORK) \
		HANDOFF_TOP_RESULTS=$(R14_TOP_RESULTS) HANDOFF_TOP_ODB=$(R14_TOP_RESULTS)/6_final.odb HANDOFF_LANE_VIEWS=$(R14_VIEWS) \
		HANDOFF_TOP_RUN=$(R14_TOP_SIGNOFF_OUT) HANDOFF_TOP_BASE_RUN= HANDOFF_TOP_ORIGIN="$(R14_ORIGIN)"

r14-check-handoff:
	$(r14_make) check-handoff HANDOFF_DIR=$(R14_HANDOFF_DIR)

ifneq ($(GRADE_SUBMAKE),1)
handoff: r14-handoff
endif
