# own checks of the 1.1 GHz grade
GRADE_CHECKS_DIR ?= build/$(GRADE)_checks
GRADE_LANE_FINAL ?= $(GRADE_LANE_SIGNOFF_OUT)/layout/final.v
GRADE_TOP_FINAL ?= $(GRADE_TOP_SIGNOFF_OUT)/layout/final.v
GRADE_TOP_FINAL_DEF ?= $(GRADE_TOP_SIGNOFF_OUT)/layout/final.def
GRADE_RUN_BUS_PLAN ?= built and signed off at 909 ps in the release 1.2 run (run 22)
GRADE_RUN_BUDGETS ?= the 1.1 GHz grade's layouts and sign-off runs of the release 1.2 run (run 22)

# the head of the top's chains, as the layout of the grade stitches it
GRADE_SCAN_ENTRY = $(shell sed -n 's/^ *export SCAN_ENTRY *= *//p' flow/$(TOP)/config.mk)
GRADE_SCAN_ENTRY_FLOPS = $(shell sed -n 's/^ *export SCAN_ENTRY_FLOPS *= *//p' flow/$(TOP)/config.mk)

# The release's layout checks run in a make of their own on the grade's folder and sign-off
# runs, and CLK_PERIOD reaches every session that reads the constraints.
grade_layout_settings = GRADE_LAYOUTS=$(GRADE) GARUT_BUILD_DIR=$(GRADE_DIR) CLK_PERIOD=$(GRADE_PERIOD) \
	LANE_SIGNOFF_OUT=$(GRADE_LANE_SIGNOFF_OUT) TOP_SIGNOFF_OUT=$(GRADE_TOP_SIGNOFF_OUT) \
	FLAT_TIMING_DIR=$(GRADE_CHECKS_DIR)/flat_timing LAYOUT_CHECKS_DIR=$(GRADE_CHECKS_DIR)/layout_checks \
	BUDGETS_DIR=$(GRADE_CHECKS_DIR)/budgets

GRADE_LAYOUT_TARGETS = grade-flat-timing grade-targets grade-bus-plan grade-budgets

.PHONY: $(GRADE_LAYOUT_TARGETS) grade-layout-checks grade-doc-checks grade-doc-update \
	grade-four-state grade-scan-shift grade-latency grade-sim-checks

ifeq ($(GRADE_LAYOUTS) $(CLK_PERIOD),$(GRADE) $(GRADE_PERIOD))

# The names of a session's inputs do not show the period, so a folder of sessions timed at
# another period is emptied first.
grade_period = mkdir -p $(1) && { echo $(CLK_PERIOD) | cmp -s - $(1)/period \
	|| { rm -rf $(1) && mkdir -p $(1) && echo $(CLK_PERIOD) > $(1)/period; }; }

# flat timing of both levels, which fails on a setup path timed at another period
grade-flat-timing:
	@$(call grade_period,$(FLAT_TIMING_DIR))
	-$(MAKE) --no-print-directory -k -j $(FLAT_TIMING_JOBS) $(FLAT_TIMING_REPORTS)
	@python3 scripts/check_flat_timing.py --period clk=$(CLK_PERIOD) --period reg_clk=$$((2 * $(CLK_PERIOD))) \
		--period scan_clk=10000 $(FLAT_TIMING_REPORTS) > $(FLAT_TIMING_DIR)/summary.txt; \
		status=$$?; cat $(FLAT_TIMING_DIR)/summary.txt; exit $$status

# targets, with the skew bar at the grade's period
grade-targets:
	@$(call grade_period,$(FLAT_TIMING_DIR))
	-$(MAKE) --no-print-directory $(FLAT_BUS_TABLES)
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	@python3 scripts/check_targets.py --lef $(LAYOUT_LEFS) --lane-def $(LAYOUT_LANE_DEF) \
		--lane-outline $(LAYOUT_LANE_OUTLINE) --top-def $(LAYOUT_TOP_DEF) --clock $(FLAT_TIMING_DIR)/clock.tsv \
		--clock-period $(CLK_PERIOD) > $(LAYOUT_CHECKS_DIR)/targets.txt; \
		status=$$?; cat $(LAYOUT_CHECKS_DIR)/targets.txt; exit $$status

# bus plan, with BUS_PLAN_UPDATE=1 or BUS_PLAN_CHECK=1 for the grade's tables
grade-bus-plan:
	@$(call grade_period,$(FLAT_TIMING_DIR))
	-$(MAKE) --no-print-directory $(FLAT_BUS_TABLES)
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	python3 scripts/bus_plan.py --def $(LAYOUT_TOP_DEF) --lef $(LAYOUT_LEFS) --pins $(FLAT_TIMING_DIR)/pins.tsv \
		--stage routed --grade $(GRADE) --run "$(GRADE_RUN_BUS_PLAN)" --output $(LAYOUT_CHECKS_DIR)/bus_plan.rst \
		$(if $(filter 1,$(BUS_PLAN_UPDATE)),--update $(BUS_PLAN_DOC)) $(if $(filter 1,$(BUS_PLAN_CHECK)),--check $(BUS_PLAN_DOC))

# port budgets, held to the grade's tables unless BUDGETS_UPDATE=1 rewrites them
grade-budgets:
	@$(call grade_period,$(BUDGETS_DIR))
	@$(MAKE) --no-print-directory -k -j $(FLAT_TIMING_JOBS) $(BUDGET_TABLES) \
		|| { echo "budgets: FAIL, a timing session failed"; exit 1; }
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	python3 scripts/budgets.py --tables $(BUDGETS_DIR) --grade $(GRADE) --period $(CLK_PERIOD) \
		--run "$(GRADE_RUN_BUDGETS)" --output $(LAYOUT_CHECKS_DIR)/budgets.rst \
		$(if $(filter 1,$(BUDGETS_UPDATE)),--update,--check) $(BUDGETS_DOC)

else

$(GRADE_LAYOUT_TARGETS):
	@$(MAKE) --no-print-directory $@ $(grade_layout_settings)

endif

# all three run whatever the others give, and the target fails if any of them failed
grade-layout-checks:
	@status=0; \
	for check in grade-flat-timing grade-targets grade-bus-plan; do \
		$(MAKE) --no-print-directory $$check || { echo "grade-layout-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# the grade's tables of the bus plan and the budgets held to its layouts, or written from them
grade-doc-checks:
	@status=0; \
	for check in "grade-bus-plan BUS_PLAN_CHECK=1" grade-budgets "grade-pin-order PIN_ORDER_CHECK=1"; do \
		$(MAKE) --no-print-directory $$check || { echo "grade-doc-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

grade-doc-update:
	$(MAKE) --no-print-directory grade-bus-plan BUS_PLAN_UPDATE=1
	$(MAKE) --no-print-directory grade-budgets BUDGETS_UPDATE=1

# the pin order of both levels from the grade's hand-off abstracts, which must equal release 1.1's
.PHONY: grade-pin-order
grade-pin-order:
	$(MAKE) --no-print-directory pin-order PIN_ORDER_TOP_LEF=$(GRADE_HANDOFF_DIR)/$(TOP).lef \
		PIN_ORDER_LANE_LEF=$(GRADE_HANDOFF_DIR)/$(LANE).lef LAYOUT_CHECKS_DIR=$(GRADE_CHECKS_DIR)/layout_checks

# every run of the bench on the grade's design in four states
grade-four-state: eco-sources
	FOUR_STATE_DESIGN=designs/$(TOP)_$(GRADE).json FOUR_STATE_WORK=$(GRADE_CHECKS_DIR)/four_state \
		scripts/sim_four_state.sh

# A flush of every chain of both levels. The chain trace fails on a scan flop that lies on no
# chain, and each chain of the top must enter u_lane0 behind its head of the top's own flops.
grade-scan-shift:
	SCAN_SHIFT_WORK=$(GRADE_CHECKS_DIR)/scan_shift scripts/sim_scan_shift.sh $(LANE) $(GRADE_LANE_FINAL)
	SCAN_SHIFT_WORK=$(GRADE_CHECKS_DIR)/scan_shift scripts/sim_scan_shift.sh $(TOP) $(GRADE_TOP_FINAL) $(GRADE_LANE_FINAL)
	@python3 scripts/check_targets.py --only scan-entry --top-netlist $(GRADE_TOP_FINAL) \
		--top-def $(GRADE_TOP_FINAL_DEF) --scan-entry "$(GRADE_SCAN_ENTRY)" \
		--scan-entry-flops "$(GRADE_SCAN_ENTRY_FLOPS)" > $(GRADE_CHECKS_DIR)/scan_shift/entry.txt; \
		status=$$?; cat $(GRADE_CHECKS_DIR)/scan_shift/entry.txt; exit $$status

# outer loop and pass-through latency of the grade's final netlists, with the patched bench
grade-latency: eco-sources
	LATENCY_BENCH=$(ECO_SOURCE)/tb LATENCY_WORK=$(GRADE_CHECKS_DIR)/latency \
		scripts/sim_latency.sh $(GRADE_TOP_FINAL) $(GRADE_LANE_FINAL)

# all three run whatever the others give, and the target fails if any of them failed
grade-sim-checks:
	@status=0; \
	for check in grade-four-state grade-scan-shift grade-latency; do \
		$(MAKE) --no-print-directory $$check || { echo "grade-sim-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status
