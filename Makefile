FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 8
# the layout stages always run at this thread count, since their results depend on it
LAYOUT_THREADS = 8
export FLOW_HOME
# the folder of the layouts; the 1.1 GHz grade builds the same stages in a folder of its own
# (scripts/grade.mk), with the period of clk in CLK_PERIOD for every stage and constraint
GARUT_BUILD_DIR ?= build
ifdef CLK_PERIOD
export CLK_PERIOD
endif

include tools/tools.mk

LANE = garut_row_lane
TOP = garut_ecc
# packages ahead of the modules that import them
rtl_files = $(sort $(filter %_pkg.sv,$(wildcard $(1)/*.sv))) $(sort $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv)))
LANE_RTL ?= rtl/garut_pkg.sv $(call rtl_files,rtl/lane)
TOP_RTL ?= $(call rtl_files,rtl/top)
EQUIVALENCE_LIBS = $(LANE_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

LANE_SIGNOFF ?= signoff/$(LANE).toml
TOP_SIGNOFF ?= signoff/$(TOP).toml
LANE_BUILD = $(GARUT_BUILD_DIR)/$(LANE)
LANE_RESULTS = $(LANE_BUILD)/results/asap7/$(LANE)/base
LANE_NETLIST = $(LANE_BUILD)/synth/$(LANE).v
LANE_SNAPSHOT = $(addprefix $(LANE_BUILD)/synth/rtl/,$(notdir $(LANE_RTL)))
TOP_BUILD = $(GARUT_BUILD_DIR)/$(TOP)
TOP_NETLIST = $(TOP_BUILD)/synth/$(TOP).v
TOP_SNAPSHOT = $(addprefix $(TOP_BUILD)/synth/rtl/,$(notdir $(LANE_RTL) $(TOP_RTL)))

LANE_LIBS = $(filter-out %FAKE.lib,$(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
LANE_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
# the partition's libraries at each sign-off corner, for sessions that load one corner
LANE_CORNER_LIBS_slow = $(LANE_LIBS)
LANE_CORNER_LIBS_typ = $(subst _SS_,_TT_,$(LANE_LIBS))
LANE_CORNER_LIBS_fast = $(subst _SS_,_FF_,$(LANE_LIBS))

.PHONY: synth-lane floorplan-lane place-lane cts-lane route-lane gds-lane views-lane picture-lane signoff-lane \
	timing-lane check-flow-lane equivalence-lane early-lane report-lane synth-top early-top check-floorplan ci-flow \
	clean-lane clean-top

# partition: synthesis
synth-lane: $(LANE_NETLIST)

# the RTL is copied first, so that the netlist and the equivalence reference come from one text
$(LANE_NETLIST): $(LANE_RTL) constraints/$(LANE).func.sdc tools/synth.tcl
	rm -rf $(LANE_BUILD)/synth
	mkdir -p $(LANE_BUILD)/synth/rtl
	cp $(LANE_RTL) $(LANE_BUILD)/synth/rtl/
	$(call synthesize,$(LANE),$(LANE_BUILD)/synth,constraints/$(LANE).func.sdc,$(LANE_SNAPSHOT))
	@grep -h "cells\|registers\|area\|slack" $(LANE_BUILD)/synth/results.txt

# partition: outline at 52% utilization of the synthesized cells as scan flops, and macros
# (a grade that keeps the release's outline takes its file, named by GARUT_OUTLINE_FROM)
ifdef GARUT_OUTLINE_FROM
$(LANE_BUILD)/outline.mk: $(GARUT_OUTLINE_FROM)
	mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@
else
$(LANE_BUILD)/outline.mk: $(LANE_NETLIST) flow/scripts/outline.py
	python3 flow/scripts/outline.py --netlist $(LANE_NETLIST) --lef $(LANE_LEFS) \
		--utilization 0.52 --aspect 1.7416 --margin 1.08 --width-grid 0.432 --height-grid 0.54 \
		--scan-twins --output $@
endif

$(LANE_RESULTS)/1_2_yosys.v: $(LANE_NETLIST)
	mkdir -p $(LANE_RESULTS)
	cp $< $@

$(LANE_RESULTS)/1_2_yosys.sdc: constraints/$(LANE).func.sdc
	mkdir -p $(LANE_RESULTS)
	cp $< $@

LANE_FLOW_INPUTS = $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc $(LANE_BUILD)/outline.mk

# A stage is redone when the content of its inputs changes, not their dates. The hash of each
# stage's inputs is kept beside its database, and a database whose hash changed is removed, so
# that the flow's make restarts there. That make is told (-o) not to judge these files by date.
LANE_STAGES = 1_synth 2_1_floorplan 3_3_place_gp 4_1_cts 5_1_grt
LANE_INPUTS_1_synth = $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc
LANE_INPUTS_2_1_floorplan = $(LANE_BUILD)/outline.mk flow/$(LANE)/config.mk flow/$(LANE)/wire_rc.tcl \
	flow/scripts/dont_use.tcl flow/scripts/scan_swap.tcl flow/$(LANE)/pins.tcl flow/$(LANE)/macros.tcl \
	flow/$(LANE)/pdn.tcl
LANE_INPUTS_3_3_place_gp = flow/scripts/scan_stitch.tcl
LANE_INPUTS_4_1_cts = flow/$(LANE)/cts.mk flow/$(LANE)/pre_cts.tcl flow/$(LANE)/post_cts.tcl \
	flow/scripts/macro_clocks.tcl constraints/$(LANE).func.sdc
LANE_INPUTS_5_1_grt = flow/$(LANE)/route.mk
LANE_HOOKS = $(filter flow/%,$(foreach stage,$(LANE_STAGES),$(LANE_INPUTS_$(stage))))

lane_restart = sum=$$(sha256sum $(2) | sha256sum | cut -c1-64) && \
	if [ "$$(cat $(1).inputs 2>/dev/null)" != "$$sum" ]; then rm -f $(1); echo $$sum > $(1).inputs; fi
lane_flow = mkdir -p $(LANE_RESULTS) \
	$(foreach stage,$(LANE_STAGES),&& $(call lane_restart,$(LANE_RESULTS)/$(stage).odb,$(LANE_INPUTS_$(stage)))) \
	&& $(call orfs,$(LANE)) NUM_CORES=$(LAYOUT_THREADS) $(foreach file,$(LANE_HOOKS),-o $(CURDIR)/$(file))

# the flow decides what to redo, so its stages are always asked
.PHONY: FORCE
FORCE:

# partition: floorplan, macros, taps, grid, pins and scan flops
floorplan-lane: $(LANE_FLOW_INPUTS)
	$(lane_flow) floorplan

# partition: global placement with stitched chains, repair and detailed placement
place-lane: $(LANE_RESULTS)/3_place.odb
	$(MAKE) check-flow-lane

$(LANE_RESULTS)/3_place.odb: $(LANE_FLOW_INPUTS) FORCE
	$(lane_flow) place

$(LANE_RESULTS)/3_place.def $(LANE_RESULTS)/3_place.v: $(LANE_RESULTS)/3_place.odb flow/scripts/write_views.tcl
	cd $(LANE_RESULTS) && $(call layout_script,$(CURDIR)/flow/scripts/write_views.tcl,write_views.log)

# partition: clock tree, memories on the register tree, repair against the built tree
cts-lane: $(LANE_RESULTS)/4_cts.odb

$(LANE_RESULTS)/4_cts.odb: $(LANE_FLOW_INPUTS) FORCE
	$(lane_flow) cts

# partition: global route with repair, detailed route, antennas and fill
route-lane: $(LANE_RESULTS)/5_route.odb

$(LANE_RESULTS)/5_route.odb: $(LANE_FLOW_INPUTS) FORCE
	$(lane_flow) route

# partition: final database, DEF, netlist and GDS
gds-lane: $(LANE_RESULTS)/6_final.gds

# The flow's merge depends on a phony target, so every call of its finish merges the GDS again,
# and the new file differs in its time stamps alone. A level's sign-off run is tied to the bytes
# of the partition's GDS, so the merge runs only when the final DEF has changed.
gds_stamp = gds_sum=$$(sha256sum $(2) | sha256sum | cut -c1-64) && \
	if [ -s $(1)/6_final.gds ] && [ "$$(cat $(1)/6_final.gds.inputs 2>/dev/null)" = "$$gds_sum" ]; then \
		echo "$(1)/6_final.gds: final DEF unchanged, no new merge"; \
	else rm -f $(1)/6_final.gds $(1)/6_1_merged.gds $(1)/6_final.gds.inputs && $(3) finish && echo $$gds_sum > $(1)/6_final.gds.inputs; fi

$(LANE_RESULTS)/6_final.gds: $(LANE_FLOW_INPUTS) FORCE
	$(lane_flow) $(CURDIR)/$(LANE_RESULTS)/6_final.v $(CURDIR)/$(LANE_RESULTS)/6_final.sdc
	@$(call gds_stamp,$(LANE_RESULTS),$(LANE_RESULTS)/6_final.def,$(lane_flow))

# partition: functional timing at the slow and the fast corner, one corner a session as sign-off
# reads it; the stage and the parasitics are chosen on make's command line
LANE_TIMING_STAGE ?= 4_cts
LANE_TIMING_PARASITICS ?= placement

lane_corner_timing = GARUT_LIBS="$(LANE_CORNER_LIBS_$(1))" GARUT_CORNER=$(1) \
	GARUT_ODB=$(LANE_RESULTS)/$(LANE_TIMING_STAGE).odb GARUT_SDC=constraints/$(LANE).func.sdc \
	GARUT_WIRE_RC=flow/$(LANE)/wire_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=func \
	GARUT_PARASITICS=$(LANE_TIMING_PARASITICS) GARUT_REPORT=$(LANE_BUILD)/timing_$(LANE_TIMING_STAGE)_$(1).txt \
		$(call layout_script,flow/scripts/report_corner.tcl,$(LANE_BUILD)/timing_$(LANE_TIMING_STAGE)_$(1).log)

timing-lane:
	@$(call lane_corner_timing,slow)
	@$(call lane_corner_timing,fast)
	@head -q -n 5 $(LANE_BUILD)/timing_$(LANE_TIMING_STAGE)_slow.txt $(LANE_BUILD)/timing_$(LANE_TIMING_STAGE)_fast.txt

# partition: hand-off views of the routed database where the top takes them, each corner's
# timing model written in a session of its own
LANE_VIEWS ?= $(TOP_BUILD)/lane
lane_views = GARUT_LIBS="$(LANE_CORNER_LIBS_$(1))" GARUT_CORNER=$(1) GARUT_BLOCK=$(LANE) \
	GARUT_ODB=$(LANE_RESULTS)/6_final.odb GARUT_SDC=constraints/$(LANE).func.sdc GARUT_VIEWS=$(LANE_VIEWS) \
	GARUT_WORK=$(LANE_BUILD)/views PLATFORM_DIR=$(PLATFORM_DIR) \
		$(call layout_script,flow/scripts/block_views.tcl,$(LANE_BUILD)/views/$(1).log)

views-lane: $(LANE_RESULTS)/6_final.gds
	mkdir -p $(LANE_VIEWS) $(LANE_BUILD)/views
	$(call lane_views,slow)
	$(call lane_views,typ)
	$(call lane_views,fast)

# partition: a picture of the routed partition for the documents, drawn by OpenROAD's viewer
doc/images/$(LANE).png: $(LANE_RESULTS)/6_final.gds
	mkdir -p doc/images
	rm -f $@
	GARUT_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LANE_LEFS)" GARUT_DEF=$(LANE_RESULTS)/6_final.def \
	GARUT_IMAGE=$@ GARUT_RESOLUTION=0.32 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash -gui flow/scripts/layout_image.tcl > $(LANE_BUILD)/picture.log 2>&1 \
		|| { tail -5 $(LANE_BUILD)/picture.log; exit 1; }
	test -s $@

picture-lane: doc/images/$(LANE).png

# partition: the full sign-off of the routed partition; SIGNOFF_ARGS=--record renews the
# figures in runs/signoff.csv
LANE_SIGNOFF_OUT ?= build/signoff/$(LANE)

signoff-lane: $(LANE_RESULTS)/6_final.gds
	mkdir -p $(dir $(LANE_SIGNOFF_OUT))
	signoff run $(LANE_SIGNOFF) -j $(NUM_CORES) --out $(LANE_SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(LANE_SIGNOFF_OUT).log 2>&1; \
		status=$$?; tail -3 $(LANE_SIGNOFF_OUT).log; exit $$status

# partition: the flow's own checks on the placed database
check-flow-lane: $(LANE_RESULTS)/3_place.def
	GARUT_LIBS="$(LANE_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) GARUT_ODB=$(LANE_RESULTS)/3_place.odb GARUT_SDC=constraints/$(LANE).func.sdc \
	GARUT_MACROS="fakeram7_64x256 fakeregfile_64x64" \
		$(call layout_script,flow/scripts/check_flow.tcl,$(LANE_BUILD)/check_flow.log)
	@tail -8 $(LANE_BUILD)/check_flow.log

# partition: slow-corner timing after placement
report-lane: $(LANE_RESULTS)/3_place.def
	GARUT_LIBS="$(LANE_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) GARUT_ODB=$(LANE_RESULTS)/3_place.odb \
	GARUT_SDC=constraints/$(LANE).func.sdc \
		$(call layout_script,flow/scripts/report_timing.tcl,$(LANE_BUILD)/place_timing.txt)
	@grep "slack" $(LANE_BUILD)/place_timing.txt | head -3

check-floorplan: $(LANE_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --def $(LANE_RESULTS)/3_place.def --lef $(LANE_LEFS) \
		--config flow/$(LANE)/config.mk --outline $(LANE_BUILD)/outline.mk

# partition: equivalence of the placed netlist, scan stitched and scan_en held at 0, with the RTL
equivalence-lane: $(LANE_RESULTS)/3_place.v
	$(call prove,$(LANE),$(LANE_RESULTS)/3_place.v,$(LANE_SNAPSHOT),$(LANE_BUILD)/equivalence,$(LANE_BUILD)/synth)

early-lane: $(LANE_RESULTS)/3_place.def
	signoff run $(LANE_SIGNOFF) --early $(LANE_RESULTS)/3_place.def

# top: synthesis with the partitions as black boxes
synth-top: $(TOP_NETLIST)

# registers of the top that keep a data enable in place of a clock gate, by name pattern
TOP_UNGATED ?=
TOP_SYNTH_SETTINGS = $(TOP_BUILD)/synth_settings
$(TOP_SYNTH_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo "ungated: $(TOP_UNGATED)" | cmp -s - $@ || echo "ungated: $(TOP_UNGATED)" > $@

$(TOP_NETLIST): $(TOP_RTL) $(LANE_RTL) constraints/$(TOP).func.sdc tools/synth.tcl $(TOP_SYNTH_SETTINGS)
	rm -rf $(TOP_BUILD)/synth
	mkdir -p $(TOP_BUILD)/synth/rtl
	cp $(LANE_RTL) $(TOP_RTL) $(TOP_BUILD)/synth/rtl/
	GARUT_UNGATED="$(TOP_UNGATED)" \
		$(call synthesize,$(TOP),$(TOP_BUILD)/synth,constraints/$(TOP).func.sdc,$(TOP_SNAPSHOT),$(LANE))
	@grep -h "cells\|registers\|area\|slack" $(TOP_BUILD)/synth/results.txt

early-top: $(TOP_NETLIST)
	signoff run $(TOP_SIGNOFF) --early $(TOP_NETLIST)

ci-flow: place-lane check-floorplan equivalence-lane early-lane early-top

clean-lane:
	rm -rf $(LANE_BUILD)

clean-top:
	rm -rf $(TOP_BUILD)/synth

# top: floorplan and placement from the partition's abstract
-include flow/$(TOP)/top.mk

# the bench at 16, 32 and 64 lanes, with the workload's figures at each
lanes-check:
	THREADS=$(NUM_CORES) scripts/lanes_check.sh

# the unit benches of the row decoder and partition, the min-sum slices and merge, and the top
# with stub partitions
unit-benches:
	$(MAKE) -C tests/unit/lane all THREADS=$(NUM_CORES)
	$(MAKE) -C tests/unit/slice all THREADS=$(NUM_CORES)
	$(MAKE) -C tests/unit/top THREADS=$(NUM_CORES)

.PHONY: unit-benches

# every continuous-integration step, with a count of passed and failed steps
ci:
	scripts/ci.sh

.PHONY: lanes-check ci

# the project's own simulation and layout checks
include scripts/sim.mk
include scripts/layout_checks.mk
include scripts/mutant_proofs.mk
include scripts/bench_checks.mk
include scripts/eco.mk
include scripts/eco_checks.mk
include scripts/eco_signoff.mk
# the hand-off takes the ECO'd top, so it reads the ECO's names
include scripts/handoff.mk
# the 1.1 GHz grade
include scripts/grade.mk
include scripts/grade_checks.mk
# the low-power revision
include scripts/lp.mk
include scripts/lp_checks.mk
include scripts/lp_proof.mk
include scripts/lp_register_proof.mk
# the sources of ROW_FAILED on the revision, which the bench's negative checks read
include scripts/eco2_sources.mk
# release 1.4: the revision's partition and a top with ROW_FAILED and the mends of the port faults
include scripts/r14.mk
include scripts/r14_checks.mk
include scripts/interface_probe.mk
# spare cells of release 1.4's layouts
include scripts/spare_checks.mk

# Both levels from RTL to GDS with their sign-off runs, the ECO on the top's routed database
# with its own sign-off run, the 1.1 GHz grade and the low-power revision of both levels beside
# them, and release 1.4's top against the revision's partition; then the project's own checks
# of the five tops, the proofs of the surviving mutants, the hand-off views of the ECO'd top, the
# grade, the revision and release 1.4, the documents made from their layouts held against them,
# the bench's negative checks of release 1.4, the probe of its interface figures, and the spare
# cells and memory clocks. A
# partition's run comes before its top's, since the check of levels reads it.
# Steps on the same line work in folders of their own and run side by side; the scan flushes
# and latency runs share the simulator's cell models, so no two of them run at once. The five
# top-level sign-offs run one after another with 14 checks at a time: in run 26 one of them alone
# at 14 ended its 193 DRC windows in 28 minutes, while four side by side at 4 each did about one
# window a minute each.
signoff:
	$(MAKE) -j 3 gds-lane grade-lane lp-lane
	$(MAKE) -j 3 signoff-front signoff-grade-front signoff-lp-front
	$(MAKE) -j 1 signoff-top signoff-eco signoff-grade-top signoff-lp-top signoff-r14-top TOP_SIGNOFF_JOBS=14
	$(MAKE) -j 4 layout-checks sim-checks mutant-proofs grade-layout-checks
	$(MAKE) -j 3 eco-layout-checks eco-sim-checks lp-layout-checks
	$(MAKE) -j 3 handoff grade-sim-checks r14-layout-checks
	$(MAKE) -j 4 eco-doc-checks grade-doc-checks lp-doc-checks lp-sim-checks
	$(MAKE) -j 2 r14-doc-checks r14-sim-checks
	$(MAKE) r14-bench-negative interface-probe interface-probe-negative
	$(MAKE) lp-checks

# release 1.0's partition and top, and ECO 1 on the top
.PHONY: signoff-front signoff-grade-front signoff-lp-front
signoff-front: signoff-lane
	$(MAKE) views-lane
	$(MAKE) gds-top
	$(MAKE) eco

# the grade's partition with its run, its views, and the grade's top
signoff-grade-front: signoff-grade-lane
	$(MAKE) grade-views
	$(MAKE) grade-top

# the revision's partition with its run, its views, the revision's top and release 1.4's
signoff-lp-front: signoff-lp-lane
	$(MAKE) lp-views
	$(MAKE) lp-top
	$(MAKE) r14-top

.PHONY: signoff
