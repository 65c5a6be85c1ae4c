# Functional ECO 1 on the routed top of release 1.0: FRAME_FLIPS. The release's RTL and bench
# stay as they are; the change stands in eco/ as patches, applied here to a copy.
ECO = garut_ecc_eco1
ECO_BUILD = build/$(ECO)
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCHES = eco/frame_flips.patch $(wildcard eco/bench.patch)
ECO_SIGNOFF ?= signoff/$(ECO).toml

.PHONY: eco-sources

# rtl/ and tb/ copied, then patched; a patch that doesn't apply exactly stops here
eco-sources: $(ECO_SOURCE)/.patched

$(ECO_SOURCE)/.patched: $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --forward --no-backup-if-mismatch -F0 -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@
	cd $(ECO_SOURCE) && find rtl -type f | sort | xargs sha256sum > $(CURDIR)/$(ECO_BUILD)/rtl.sum.new
	cmp -s $(ECO_BUILD)/rtl.sum.new $(ECO_BUILD)/rtl.sum || mv $(ECO_BUILD)/rtl.sum.new $(ECO_BUILD)/rtl.sum

# the patched RTL's content, which alone restarts the synthesis of the ECO
$(ECO_BUILD)/rtl.sum: $(ECO_SOURCE)/.patched

# the patched RTL through the release's synthesis, for equivalence and sign-off
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(LANE_RTL) $(TOP_RTL)) $(ECO_SOURCE)/rtl/top/garut_frame_flips.sv
ECO_NETLIST = $(ECO_BUILD)/synth/$(TOP).v
ECO_SNAPSHOT = $(addprefix $(ECO_BUILD)/synth/rtl/,$(notdir $(ECO_RTL)))

.PHONY: eco-synth eco-cells
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_BUILD)/rtl.sum constraints/$(TOP).func.sdc tools/synth.tcl
	rm -rf $(ECO_BUILD)/synth
	mkdir -p $(ECO_BUILD)/synth/rtl
	cp $(ECO_RTL) $(ECO_BUILD)/synth/rtl/
	$(call synthesize,$(TOP),$(ECO_BUILD)/synth,constraints/$(TOP).func.sdc,$(ECO_SNAPSHOT),$(LANE))
	@grep -h "cells\|registers\|area\|slack" $(ECO_BUILD)/synth/results.txt

# the cells that the ECO adds, synthesized on their own from the patched module and the read entry
ECO_CELLS = $(ECO_BUILD)/cells/garut_eco1_cells.v
eco-cells: $(ECO_CELLS)

$(ECO_CELLS): $(ECO_BUILD)/rtl.sum eco/frame_flips_cells.sv eco/frame_flips_cells.sdc tools/synth_eco_cells.tcl
	rm -rf $(ECO_BUILD)/cells
	mkdir -p $(ECO_BUILD)/cells
	$(call synthesize_cells,garut_eco1_cells,$(ECO_BUILD)/cells,eco/frame_flips_cells.sdc,$(ECO_SOURCE)/rtl/top/garut_frame_flips.sv eco/frame_flips_cells.sv)
	@grep -h "cells\|registers\|area" $(ECO_BUILD)/cells/results.txt

# The ECO stage on the release's routed top: the patch module's cells as Tcl data, then one
# layout session that places, joins, repairs and routes them, and the GDS merged as the
# flow merges the release's. The stage runs again when the content of an input changes.
ECO_RESULTS = $(ECO_BUILD)/results/asap7/$(TOP)/base
ECO_START_ODB = $(TOP_RESULTS)/6_final.odb
ECO_CELLS_TCL = $(ECO_BUILD)/cells/cells.tcl
ECO_FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO_LAYOUT_INPUTS = $(ECO_START_ODB) $(ECO_CELLS_TCL) flow/scripts/eco1_cells.tcl $(TOP_SDC) \
	$(ROUTED_VIEWS)/$(LANE)_slow.lib $(ROUTED_VIEWS)/$(LANE)_fast.lib

.PHONY: eco-layout eco-gds eco

$(ECO_CELLS_TCL): $(ECO_CELLS) $(ECO_NETLIST) flow/scripts/eco_cells.py
	python3 flow/scripts/eco_cells.py $(ECO_CELLS) --prefix eco1 --names $(ECO_NETLIST) > $@.part
	mv $@.part $@

eco-layout: $(ECO_CELLS_TCL)
	mkdir -p $(ECO_RESULTS)
	sum=$$(sha256sum $(ECO_LAYOUT_INPUTS) | sha256sum | cut -c1-64) || exit 1; \
	if [ -s $(ECO_RESULTS)/6_final.def ] && [ "$$(cat $(ECO_RESULTS)/6_final.def.inputs 2>/dev/null)" = "$$sum" ]; then \
		echo "eco-layout: inputs unchanged"; \
	else \
		rm -f $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def.inputs && \
		GARUT_SLOW_LIBS="$(SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(ROUTED_VIEWS)/$(LANE)_slow.lib" \
		GARUT_FAST_LIBS="$(FAST_CELL_LIBS) $(TOP_MACRO_LIBS) $(ROUTED_VIEWS)/$(LANE)_fast.lib" \
		GARUT_START_ODB=$(ECO_START_ODB) GARUT_SDC=$(TOP_SDC) SIGNOFF_MODE=func GARUT_ECO_CELLS=$(ECO_CELLS_TCL) \
		GARUT_WORK=$(ECO_RESULTS) GARUT_FILL_CELLS="$(ECO_FILL_CELLS)" PLATFORM_DIR=$(PLATFORM_DIR) \
			$(call layout_script,flow/scripts/eco1_cells.tcl,$(ECO_RESULTS)/eco1.log,$(LAYOUT_THREADS)); \
		echo $$sum > $(ECO_RESULTS)/6_final.def.inputs; \
	fi
	@sed -n '/^cells added/p;/^largest/p;/^released nets/p;/^new nets/p' $(ECO_RESULTS)/eco1.txt

# the flow's own merge, given the ECO's final DEF in a results folder of its own
eco-gds: eco-layout
	gds_sum=$$(sha256sum $(ECO_RESULTS)/6_final.def $(TOP_LANE_GDS) | sha256sum | cut -c1-64) || exit 1; \
	if [ -s $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_RESULTS)/6_final.gds.inputs 2>/dev/null)" = "$$gds_sum" ]; then \
		echo "eco-gds: final DEF unchanged, no new merge"; \
	else rm -f $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds.inputs && \
		mkdir -p $(ECO_BUILD)/logs/asap7/$(TOP)/base $(ECO_BUILD)/reports/asap7/$(TOP)/base && \
		$(eco_flow) do-gds > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }; \
		echo $$gds_sum > $(ECO_RESULTS)/6_final.gds.inputs; fi

eco_flow = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/config.mk WORK_HOME=$(CURDIR)/$(ECO_BUILD) \
	GARUT_ROOT=$(CURDIR) GARUT_BUILD=$(CURDIR)/build GARUT_LANE_VIEWS=$(abspath $(TOP_VIEWS)) \
	TOP_LANE_GDS='$(abspath $(TOP_LANE_GDS))' NUM_CORES=$(NUM_CORES)

eco: eco-gds

# equivalence of the ECO's netlist with the patched RTL, the partition taken at its pins by its
# slow timing view
.PHONY: eco-equivalence
eco-equivalence: EQUIVALENCE_LIBS += $(ROUTED_VIEWS)/$(LANE)_slow.lib
ECO_TOP_SNAPSHOT = $(filter-out $(addprefix $(ECO_BUILD)/synth/rtl/,$(notdir $(filter rtl/lane/%,$(LANE_RTL)))),$(ECO_SNAPSHOT))
eco-equivalence:
	$(call prove,$(TOP),$(ECO_RESULTS)/6_final.v,$(ECO_TOP_SNAPSHOT),$(ECO_BUILD)/equivalence,$(ECO_BUILD)/synth)

# sign-off of the ECO's configuration; the partition's own run must have passed for 'levels'
ECO_SIGNOFF_OUT = build/signoff/garut_ecc-eco1
.PHONY: signoff-eco
signoff-eco: eco
	mkdir -p $(dir $(ECO_SIGNOFF_OUT))
	signoff run $(ECO_SIGNOFF) -j $(or $(TOP_SIGNOFF_JOBS),7) --out $(ECO_SIGNOFF_OUT) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) \
		-D lane_views=$(TOP_VIEWS) $(SIGNOFF_ARGS) > $(ECO_SIGNOFF_OUT).log 2>&1; status=$$?; tail -3 $(ECO_SIGNOFF_OUT).log; exit $$status

# the nets whose routing the ECO changed, against the release's final DEF; a released net that
# is gone fails it
.PHONY: eco-nets
eco-nets:
	python3 scripts/eco_nets.py --start $(TOP_RESULTS)/6_final.def --final $(ECO_RESULTS)/6_final.def --list \
		> $(ECO_BUILD)/nets.txt; status=$$?; sed -n '1,4p' $(ECO_BUILD)/nets.txt; exit $$status

# picture of where the ECO put its cells, over the released top's cells and macros
.PHONY: image-eco
image-eco: $(ECO_RESULTS)/6_final.def flow/scripts/eco_picture.py
	mkdir -p doc/images
	$(or $(PYTHON_EXE),python3) flow/scripts/eco_picture.py --start $(TOP_RESULTS)/6_final.def \
		--final $(ECO_RESULTS)/6_final.def --lef $(filter %_1x_220121a.lef,$(LANE_LEFS)) $(TOP_PICTURE_LEFS) $(ROUTED_VIEWS)/$(LANE).lef \
		--output doc/images/$(ECO).png
