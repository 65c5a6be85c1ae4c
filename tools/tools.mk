GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
POPPY ?= poppy

# synthesis: $(call synthesize,TOP,OUT,SDC,FILES,BLACKBOXES)
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	$(GATESYN) tools/synth.tcl $(1) $(2) $(3) "$(4)" "$(5)" > $(2).log 2>&1 \
	|| { tail -20 $(2).log; exit 1; }

# place and route: the flow's make with its stages run by laypnr, in the layouts' folder; the
# flow's make runs one job at a time, since its rules name some files that another step writes
orfs = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(GARUT_BUILD_DIR)/$(1) \
	GARUT_ROOT=$(CURDIR) GARUT_BUILD=$(CURDIR)/$(GARUT_BUILD_DIR) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$$(GARUT_DONT_USE)' \
	-o $(CURDIR)/$(GARUT_BUILD_DIR)/$(1)/results/asap7/$(1)/base/1_2_yosys.v \
	-o $(CURDIR)/$(GARUT_BUILD_DIR)/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc

# a Tcl script in a layout session, on NUM_CORES threads or the number given:
# $(call layout_script,SCRIPT,LOG[,THREADS])
layout_script = $(LAYPNR) -exit -no_init -no_splash -threads $(or $(3),$(NUM_CORES)) $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

# four-state simulation, compiled and run at once: $(call simulate,FILE LIST,TOP,SEED,LOG); SIM_THREADS,
# where set, caps the threads that build and simulate
simulate = $(POPPY) sim $(if $(SIM_THREADS),--threads $(SIM_THREADS) --build-threads $(SIM_THREADS)) \
	-f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }

# equivalence of a netlist with the RTL, scan stitched and held off by scan_en = 0:
# $(call prove,TOP,NETLIST,RTL FILES,WORK,SYNTHESIS)
prove = mkdir -p $(4)/in && \
	{ $(GATESYN) ref --top $(1) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(4)/in/reference.v.found -o $(4)/in/reference.v $(3) > $(4)/reference.log 2>&1 \
		|| { tail -20 $(4)/reference.log; exit 1; }; } && \
	python3 tools/eqcheck_job.py --top $(1) --netlist $(2) --work $(4) --libs $(EQUIVALENCE_LIBS) \
		--remove-port scan_out --hold scan_en=0 --clock clk --hints $(5)/hints --threads $(NUM_CORES) && \
	cd "$$(realpath $(4))" && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
		|| { tail -30 eqcheck.log; exit 1; }; } && tail -3 eqcheck.log

# synthesis of an ECO's added cells, without clock gates: $(call synthesize_cells,TOP,OUT,SDC,FILES)
synthesize_cells = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	$(GATESYN) tools/synth_eco_cells.tcl $(1) $(2) $(3) "$(4)" > $(2).log 2>&1 \
	|| { tail -20 $(2).log; exit 1; }
