# final layouts of both levels, as their sign-off runs leave them; LAYOUT_TOP_RUN names
# another run of the top, such as an ECO's
LAYOUT_TOP_RUN ?= $(TOP_SIGNOFF_OUT)
LAYOUT_LANE_NETLIST ?= $(LANE_SIGNOFF_OUT)/layout/final.v
LAYOUT_TOP_NETLIST ?= $(LAYOUT_TOP_RUN)/layout/final.v
LAYOUT_LANE_DEF ?= $(LANE_SIGNOFF_OUT)/layout/final.def
LAYOUT_TOP_DEF ?= $(LAYOUT_TOP_RUN)/layout/final.def
LAYOUT_LANE_SPEF_SS ?= $(LANE_SIGNOFF_OUT)/parasitics/SS.spef
LAYOUT_LANE_SPEF_FF ?= $(LANE_SIGNOFF_OUT)/parasitics/FF.spef
LAYOUT_TOP_SPEF_SS ?= $(LAYOUT_TOP_RUN)/parasitics/SS.spef
LAYOUT_TOP_SPEF_FF ?= $(LAYOUT_TOP_RUN)/parasitics/FF.spef
LAYOUT_LANE_OUTLINE ?= $(LANE_BUILD)/outline.mk
LAYOUT_LANE_LEF ?= $(ROUTED_VIEWS)/$(LANE).lef
LAYOUT_SDC_func ?= constraints/$(TOP).func.sdc
LAYOUT_SDC_shift ?= constraints/$(TOP).shift.sdc
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LANE_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	$(LAYOUT_LANE_LEF)

FLAT_TIMING_DIR ?= build/flat_timing
LAYOUT_CHECKS_DIR ?= build/layout_checks

# two sessions at a time with two threads each
FLAT_TIMING_JOBS ?= 2
FLAT_TIMING_THREADS ?= 2
FLAT_TIMING_REPORTS = $(foreach corner,SS FF,$(foreach mode,func shift,$(FLAT_TIMING_DIR)/$(corner)_$(mode).txt))
FLAT_BUS_TABLES = $(FLAT_TIMING_DIR)/pins.tsv $(FLAT_TIMING_DIR)/clock.tsv

# cells and memories at each corner; the partition comes from its netlist, not its timing view
FLAT_MACRO_LIBS = $(sort $(LANE_MACRO_LIBS) $(TOP_MACRO_LIBS))
FLAT_LIBS_SS = $(SLOW_CELL_LIBS) $(FLAT_MACRO_LIBS)
FLAT_LIBS_FF = $(FAST_CELL_LIBS) $(FLAT_MACRO_LIBS)

flat_inputs = $(LAYOUT_LANE_NETLIST) $(LAYOUT_TOP_NETLIST) $(LAYOUT_LANE_SPEF_$(1)) $(LAYOUT_TOP_SPEF_$(1))

# both levels linked from their netlists, in one session a corner and mode:
# $(call flat_session,CORNER,MODE,SCRIPT,SETTINGS,LOG)
flat_session = GARUT_LIBS="$(FLAT_LIBS_$(1))" GARUT_CORNER=$(1) SIGNOFF_MODE=$(2) \
	GARUT_NETLISTS="$(LAYOUT_LANE_NETLIST) $(LAYOUT_TOP_NETLIST)" GARUT_SDC=$(LAYOUT_SDC_$(2)) \
	GARUT_SPEF=$(LAYOUT_TOP_SPEF_$(1)) GARUT_LANE_SPEF=$(LAYOUT_LANE_SPEF_$(1)) $(4) \
		$(call layout_script,$(3),$(5))

$(FLAT_TIMING_REPORTS) $(FLAT_BUS_TABLES): override NUM_CORES = $(FLAT_TIMING_THREADS)

# The names of the inputs are kept, so that the sessions run again when other layouts are
# named, even if those are older than the reports.
FLAT_TIMING_INPUTS = $(FLAT_TIMING_DIR)/inputs
flat_input_names = $(call flat_inputs,SS) $(call flat_inputs,FF) $(LAYOUT_SDC_func) $(LAYOUT_SDC_shift)
$(FLAT_TIMING_INPUTS): FORCE
	@mkdir -p $(FLAT_TIMING_DIR)
	@echo "$(flat_input_names)" | cmp -s - $@ || echo "$(flat_input_names)" > $@

# flat timing reports; a session that fails leaves none, so a half-written report never counts
$(FLAT_TIMING_DIR)/SS_%.txt: $(call flat_inputs,SS) $(LAYOUT_SDC_func) $(LAYOUT_SDC_shift) $(FLAT_TIMING_INPUTS) \
		flow/scripts/flat_timing.tcl
	@mkdir -p $(FLAT_TIMING_DIR)
	rm -f $@ $@.part
	@echo "flat timing: SS, $*"
	@$(call flat_session,SS,$*,flow/scripts/flat_timing.tcl,GARUT_REPORT=$@.part,$(FLAT_TIMING_DIR)/SS_$*.log)
	mv $@.part $@

$(FLAT_TIMING_DIR)/FF_%.txt: $(call flat_inputs,FF) $(LAYOUT_SDC_func) $(LAYOUT_SDC_shift) $(FLAT_TIMING_INPUTS) \
		flow/scripts/flat_timing.tcl
	@mkdir -p $(FLAT_TIMING_DIR)
	rm -f $@ $@.part
	@echo "flat timing: FF, $*"
	@$(call flat_session,FF,$*,flow/scripts/flat_timing.tcl,GARUT_REPORT=$@.part,$(FLAT_TIMING_DIR)/FF_$*.log)
	mv $@.part $@

# slack at the top's pins and clock arrivals at the registers on port paths, slow corner, func
$(FLAT_BUS_TABLES) &: $(call flat_inputs,SS) $(LAYOUT_SDC_func) $(FLAT_TIMING_INPUTS) flow/scripts/bus_report.tcl
	rm -rf $(FLAT_TIMING_DIR)/bus_session $(FLAT_BUS_TABLES)
	mkdir -p $(FLAT_TIMING_DIR)/bus_session
	@echo "flat timing: SS, func, slack at the top's pins and clock arrivals"
	@$(call flat_session,SS,func,flow/scripts/bus_report.tcl,GARUT_CLOCKS=propagated \
		GARUT_OUT=$(FLAT_TIMING_DIR)/bus_session,$(FLAT_TIMING_DIR)/bus_report.log)
	mv $(addprefix $(FLAT_TIMING_DIR)/bus_session/,$(notdir $(FLAT_BUS_TABLES))) $(FLAT_TIMING_DIR)/
	rmdir $(FLAT_TIMING_DIR)/bus_session

.PHONY: flat-timing targets bus-plan layout-checks

# The sessions that can run are made first, and the checks then judge what they left, so that
# a missing input or a failed session shows as a failed check.
flat-timing:
	-$(MAKE) --no-print-directory -k -j $(FLAT_TIMING_JOBS) $(FLAT_TIMING_REPORTS)
	@mkdir -p $(FLAT_TIMING_DIR)
	@python3 scripts/check_flat_timing.py $(FLAT_TIMING_REPORTS) > $(FLAT_TIMING_DIR)/summary.txt; \
		status=$$?; cat $(FLAT_TIMING_DIR)/summary.txt; exit $$status

targets:
	-$(MAKE) --no-print-directory $(FLAT_BUS_TABLES)
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	@python3 scripts/check_targets.py --lef $(LAYOUT_LEFS) --lane-def $(LAYOUT_LANE_DEF) \
		--lane-outline $(LAYOUT_LANE_OUTLINE) --top-def $(LAYOUT_TOP_DEF) --clock $(FLAT_TIMING_DIR)/clock.tsv \
		> $(LAYOUT_CHECKS_DIR)/targets.txt; status=$$?; cat $(LAYOUT_CHECKS_DIR)/targets.txt; exit $$status

# BUS_PLAN_UPDATE=1 also replaces the tables in the bus plan document, and BUS_PLAN_CHECK=1
# fails when they differ from the layouts; BUS_PLAN_RUN names the run that made the layouts
BUS_PLAN_DOC ?= doc/bus_plan.rst
BUS_PLAN_RUN ?= $(DOC_RUN_BUS_PLAN)
bus-plan:
	-$(MAKE) --no-print-directory $(FLAT_BUS_TABLES)
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	python3 scripts/bus_plan.py --def $(LAYOUT_TOP_DEF) --lef $(LAYOUT_LEFS) --pins $(FLAT_TIMING_DIR)/pins.tsv \
		--stage routed --output $(LAYOUT_CHECKS_DIR)/bus_plan.rst $(if $(BUS_PLAN_RUN),--run "$(BUS_PLAN_RUN)") \
		$(if $(filter 1,$(BUS_PLAN_UPDATE)),--update $(BUS_PLAN_DOC)) $(if $(filter 1,$(BUS_PLAN_CHECK)),--check $(BUS_PLAN_DOC))

# pin order of both levels from their abstracts; PIN_ORDER_CHECK=1 compares the document
# with the abstracts instead of writing it
PIN_ORDER_TOP_LEF ?= build/handoff/$(TOP).lef
PIN_ORDER_LANE_LEF ?= build/handoff/$(LANE).lef
PIN_ORDER_DOC ?= doc/pin_order.rst
pin_order_output = $(if $(filter 1,$(PIN_ORDER_CHECK)),--output $(LAYOUT_CHECKS_DIR)/pin_order.rst \
	--check $(PIN_ORDER_DOC),--output $(PIN_ORDER_DOC))
.PHONY: pin-order
pin-order:
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	python3 scripts/pin_order.py --top $(PIN_ORDER_TOP_LEF) --partition $(PIN_ORDER_LANE_LEF) $(pin_order_output)

# port budgets of the partition, each side of its boundary: the partition alone with its SDC,
# the top with the partition's timing view, and both levels flat, one session a corner
LAYOUT_LANE_SDC ?= constraints/$(LANE).func.sdc
LAYOUT_LANE_VIEW_SS ?= $(ROUTED_VIEWS)/$(LANE)_slow.lib
LAYOUT_LANE_VIEW_FF ?= $(ROUTED_VIEWS)/$(LANE)_fast.lib
BUDGETS_DIR ?= build/budgets
BUDGETS_DOC ?= doc/budgets.rst
BUDGETS_RUN ?= $(DOC_RUN_BUDGETS)
BUDGET_CORNERS = SS FF
BUDGET_TABLES = $(foreach view,inside outside flat,$(foreach corner,$(BUDGET_CORNERS),\
	$(BUDGETS_DIR)/$(view)_$(corner).tsv))

BUDGET_CELL_LIBS_SS = $(SLOW_CELL_LIBS)
BUDGET_CELL_LIBS_FF = $(FAST_CELL_LIBS)
budget_session = GARUT_VIEW=$(1) GARUT_CORNER=$(2) SIGNOFF_MODE=func GARUT_TABLE=$@.part $(3) \
	$(call layout_script,flow/scripts/budget_timing.tcl,$(BUDGETS_DIR)/$(1)_$(2).log) && mv $@.part $@

$(BUDGET_TABLES): override NUM_CORES = $(FLAT_TIMING_THREADS)

BUDGETS_INPUTS = $(BUDGETS_DIR)/inputs
budget_input_names = $(flat_input_names) $(LAYOUT_LANE_SDC) $(LAYOUT_LANE_VIEW_SS) $(LAYOUT_LANE_VIEW_FF)
$(BUDGETS_INPUTS): FORCE
	@mkdir -p $(BUDGETS_DIR)
	@echo "$(budget_input_names)" | cmp -s - $@ || echo "$(budget_input_names)" > $@

# the sessions of one corner: $(call budget_rules,CORNER); the flat session finds the
# partition's reference register in the partition's own table
define budget_rules
$(BUDGETS_DIR)/inside_$(1).tsv: $(LAYOUT_LANE_NETLIST) $(LAYOUT_LANE_SPEF_$(1)) $(LAYOUT_LANE_SDC) $(BUDGETS_INPUTS) \
		flow/scripts/budget_timing.tcl
	@rm -f $$@ $$@.part
	@echo "budgets: the partition alone, $(1)"
	@$$(call budget_session,inside,$(1),GARUT_LIBS="$(BUDGET_CELL_LIBS_$(1)) $(LANE_MACRO_LIBS)" \
		GARUT_NETLISTS=$(LAYOUT_LANE_NETLIST) GARUT_DESIGN=$(LANE) GARUT_SDC=$(LAYOUT_LANE_SDC) \
		GARUT_SPEF=$(LAYOUT_LANE_SPEF_$(1)))

$(BUDGETS_DIR)/outside_$(1).tsv: $(LAYOUT_TOP_NETLIST) $(LAYOUT_TOP_SPEF_$(1)) $(LAYOUT_SDC_func) \
		$(LAYOUT_LANE_VIEW_$(1)) $(BUDGETS_INPUTS) flow/scripts/budget_timing.tcl
	@rm -f $$@ $$@.part
	@echo "budgets: the top with the partition's timing view, $(1)"
	@$$(call budget_session,outside,$(1),GARUT_LIBS="$(BUDGET_CELL_LIBS_$(1)) $(TOP_MACRO_LIBS) $(LAYOUT_LANE_VIEW_$(1))" \
		GARUT_NETLISTS=$(LAYOUT_TOP_NETLIST) GARUT_DESIGN=$(TOP) GARUT_SDC=$(LAYOUT_SDC_func) \
		GARUT_SPEF=$(LAYOUT_TOP_SPEF_$(1)))

$(BUDGETS_DIR)/flat_$(1).tsv: $(BUDGETS_DIR)/inside_$(1).tsv $(call flat_inputs,$(1)) $(LAYOUT_SDC_func) \
		$(BUDGETS_INPUTS) flow/scripts/budget_timing.tcl
	@rm -f $$@ $$@.part
	@echo "budgets: both levels flat, $(1)"
	@$$(call budget_session,flat,$(1),GARUT_LIBS="$(FLAT_LIBS_$(1))" \
		GARUT_NETLISTS="$(LAYOUT_LANE_NETLIST) $(LAYOUT_TOP_NETLIST)" GARUT_DESIGN=$(TOP) \
		GARUT_SDC=$(LAYOUT_SDC_func) GARUT_SPEF=$(LAYOUT_TOP_SPEF_$(1)) GARUT_LANE_SPEF=$(LAYOUT_LANE_SPEF_$(1)) \
		GARUT_INSIDE=$(BUDGETS_DIR)/inside_$(1).tsv)
endef
$(foreach corner,$(BUDGET_CORNERS),$(eval $(call budget_rules,$(corner))))

# BUDGETS_UPDATE=1 replaces the tables of the budget document; without it the target fails
# when they differ from what the layouts give
.PHONY: budgets
budgets:
	@$(MAKE) --no-print-directory -k -j $(FLAT_TIMING_JOBS) $(BUDGET_TABLES) \
		|| { echo "budgets: FAIL, a timing session failed"; exit 1; }
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	python3 scripts/budgets.py --tables $(BUDGETS_DIR) --run "$(BUDGETS_RUN)" --output $(LAYOUT_CHECKS_DIR)/budgets.rst \
		$(if $(filter 1,$(BUDGETS_UPDATE)),--update,--check) $(BUDGETS_DOC)

# all three run whatever the others give, and the target fails if any of them failed
layout-checks:
	@status=0; \
	for check in flat-timing targets bus-plan; do \
		$(MAKE) --no-print-directory $$check || { echo "layout-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# The documents generated from the layouts name the run that made them. They describe the top
# with ECO 1 applied, so make eco-doc-checks holds them to that layout, and make doc-checks
# alone reads the release's top.
DOC_RUN_BUS_PLAN ?= built and signed off in the release 1.1 run (run 16)
DOC_RUN_BUDGETS ?= the layouts and sign-off runs of the release 1.1 run (run 16)
.PHONY: doc-checks
doc-checks:
	@status=0; \
	for check in "bus-plan BUS_PLAN_CHECK=1" budgets "pin-order PIN_ORDER_CHECK=1"; do \
		$(MAKE) --no-print-directory $$check || { echo "doc-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status
