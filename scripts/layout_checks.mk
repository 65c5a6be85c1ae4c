# final layouts of both levels, as their sign-off runs leave them
LAYOUT_LANE_NETLIST ?= $(LANE_SIGNOFF_OUT)/layout/final.v
LAYOUT_TOP_NETLIST ?= $(TOP_SIGNOFF_OUT)/layout/final.v
LAYOUT_LANE_DEF ?= $(LANE_SIGNOFF_OUT)/layout/final.def
LAYOUT_TOP_DEF ?= $(TOP_SIGNOFF_OUT)/layout/final.def
LAYOUT_LANE_SPEF_SS ?= $(LANE_SIGNOFF_OUT)/parasitics/SS.spef
LAYOUT_LANE_SPEF_FF ?= $(LANE_SIGNOFF_OUT)/parasitics/FF.spef
LAYOUT_TOP_SPEF_SS ?= $(TOP_SIGNOFF_OUT)/parasitics/SS.spef
LAYOUT_TOP_SPEF_FF ?= $(TOP_SIGNOFF_OUT)/parasitics/FF.spef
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

# BUS_PLAN_UPDATE=1 also replaces the tables in the bus plan document; BUS_PLAN_RUN names the
# run that made the layouts where it is not the checkout's
BUS_PLAN_DOC ?= doc/bus_plan.rst
bus-plan:
	-$(MAKE) --no-print-directory $(FLAT_BUS_TABLES)
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	python3 scripts/bus_plan.py --def $(LAYOUT_TOP_DEF) --lef $(LAYOUT_LEFS) --pins $(FLAT_TIMING_DIR)/pins.tsv \
		--stage routed --output $(LAYOUT_CHECKS_DIR)/bus_plan.rst $(if $(BUS_PLAN_RUN),--run "$(BUS_PLAN_RUN)") \
		$(if $(filter 1,$(BUS_PLAN_UPDATE)),--update $(BUS_PLAN_DOC))

# all three run whatever the others give, and the target fails if any of them failed
layout-checks:
	@status=0; \
	for check in flat-timing targets bus-plan; do \
		$(MAKE) --no-print-directory $$check || { echo "layout-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status
