# own checks of the low-power revision
LP_PERIOD = 1000
LP_CHECKS_DIR = build/$(LP)_checks
LP_LANE_FINAL ?= $(LP_LANE_SIGNOFF_OUT)/layout/final.v
LP_TOP_FINAL ?= $(LP_TOP_SIGNOFF_OUT)/layout/final.v
LP_RUN ?= the release 1.3 run (run 26)
LP_RUN_BUS_PLAN ?= built and signed off in $(LP_RUN)
LP_RUN_BUDGETS ?= the low-power revision's layouts and sign-off runs of $(LP_RUN)
# spare flops stay off the chains
LP_SPARE_FLOPS = spare_*

# The layout checks are the grade's targets, given the revision's folders, sign-off runs, name and
# period. The name selects the revision's tables in the documents, and every session that reads
# the constraints is timed at 1,000 ps.
lp_grade_settings = GRADE=$(LP) GRADE_PERIOD=$(LP_PERIOD) GRADE_DIR=$(LP_DIR) GRADE_CHECKS_DIR=$(LP_CHECKS_DIR) \
	GRADE_LANE_SIGNOFF_OUT=$(LP_LANE_SIGNOFF_OUT) GRADE_TOP_SIGNOFF_OUT=$(LP_TOP_SIGNOFF_OUT) \
	GRADE_HANDOFF_DIR=$(LP_HANDOFF_DIR) \
	GRADE_RUN_BUS_PLAN="$(LP_RUN_BUS_PLAN)" GRADE_RUN_BUDGETS="$(LP_RUN_BUDGETS)"

LP_LAYOUT_TARGETS = lp-flat-timing lp-targets lp-bus-plan lp-budgets

.PHONY: $(LP_LAYOUT_TARGETS) lp-pin-order lp-layout-checks lp-doc-checks lp-doc-update \
	lp-four-state lp-scan-shift lp-latency lp-sim-checks

$(LP_LAYOUT_TARGETS):
	@$(MAKE) --no-print-directory $(patsubst lp-%,grade-%,$@) $(lp_grade_settings)

# the pin order of both levels from the revision's hand-off abstracts, which must equal release
# 1.1's; it is only ever checked, so that the document keeps the release's order
lp-pin-order:
	@$(MAKE) --no-print-directory grade-pin-order PIN_ORDER_CHECK=1 $(lp_grade_settings)

# all three run whatever the others give, and the target fails if any of them failed
lp-layout-checks:
	@status=0; \
	for check in lp-flat-timing lp-targets lp-bus-plan; do \
		$(MAKE) --no-print-directory $$check || { echo "lp-layout-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# the revision's tables of the bus plan and the budgets held to its layouts, and the pin order of
# its hand-off against release 1.1's
lp-doc-checks:
	@status=0; \
	for check in "lp-bus-plan BUS_PLAN_CHECK=1" lp-budgets lp-pin-order; do \
		$(MAKE) --no-print-directory $$check || { echo "lp-doc-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# the revision's tables written from its layouts
lp-doc-update:
	$(MAKE) --no-print-directory lp-bus-plan BUS_PLAN_UPDATE=1
	$(MAKE) --no-print-directory lp-budgets BUDGETS_UPDATE=1

# every run of the bench on the revision's design in four states
lp-four-state: lp-sources
	FOUR_STATE_DESIGN=designs/$(TOP)_$(LP).json FOUR_STATE_WORK=$(LP_CHECKS_DIR)/four_state \
		scripts/sim_four_state.sh

# A flush of every chain of both levels. The chain trace fails on a scan flop that lies on no
# chain, unless it is a spare flop, and on a spare flop that lies on one. Every memory clock pin
# must rise with every shift edge, since scan_en holds the memories' clock gates open.
lp_scan_shift = SCAN_SHIFT_WORK=$(LP_CHECKS_DIR)/scan_shift SCAN_SHIFT_SPARES='$(LP_SPARE_FLOPS)' \
	SCAN_SHIFT_MEMORY_CLOCKS=1 scripts/sim_scan_shift.sh

lp-scan-shift:
	@status=0; \
	$(lp_scan_shift) $(LANE) $(LP_LANE_FINAL) || status=1; \
	$(lp_scan_shift) $(TOP) $(LP_TOP_FINAL) $(LP_LANE_FINAL) || status=1; \
	exit $$status

# outer loop and pass-through latency of the revision's final netlists, with its bench
lp-latency: lp-sources
	LATENCY_BENCH=$(LP_SOURCE)/tb LATENCY_WORK=$(LP_CHECKS_DIR)/latency \
		scripts/sim_latency.sh $(LP_TOP_FINAL) $(LP_LANE_FINAL)

# all three run whatever the others give, and the target fails if any of them failed
lp-sim-checks:
	@status=0; \
	for check in lp-four-state lp-scan-shift lp-latency; do \
		$(MAKE) --no-print-directory $$check || { echo "lp-sim-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status
