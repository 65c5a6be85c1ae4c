export PLATFORM = asap7
export DESIGN_NAME = garut_row_lane
export DESIGN_NICKNAME = garut_row_lane

# constraints; the netlist comes from synthesis as 1_2_yosys.v
export SDC_FILE = $(GARUT_ROOT)/constraints/garut_row_lane.func.sdc
# scan_en stays free until the clock tree, so that repair buffers its net to every scan flop
# and clock gate; post_cts.tcl then holds it at 0. Held from the floorplan on, the net was left
# unrepaired and 19 SE pins reached 349 ps of slew against the limit of 320.

# libraries
# flops, taps and clock buffers take RVT, the first flavour named
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export MACRO_NAMES = fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
# cells without a scan twin, latches and the platform's own; the flow gets them as
# DONT_USE_CELLS on make's command line, because the platform's settings replace it
export GARUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*

# floorplan
include $(GARUT_BUILD)/garut_row_lane/outline.mk
# pins are placed with the floorplan, and the flow's own pin placement then keeps them
export FOOTPRINT_TCL = $(GARUT_ROOT)/flow/garut_row_lane/pins.tcl
export PRE_FLOORPLAN_TCL = $(GARUT_ROOT)/flow/scripts/dont_use.tcl
export POST_FLOORPLAN_TCL = $(GARUT_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(GARUT_ROOT)/flow/garut_row_lane/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(GARUT_ROOT)/flow/garut_row_lane/pdn.tcl

# layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export LAYER_PARASITICS_FILE = $(GARUT_ROOT)/flow/garut_row_lane/wire_rc.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(GARUT_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = 8
# every flop of the partition is on clk, so no chain end needs to avoid a synchronizer
export SCAN_NOT_LAST =
export SKIP_REPORT_METRICS = 1

# timing repair, from the floorplan on; the hold margin covers the few ps by which sign-off,
# one corner a session, reads hold worse than the flow's two-corner session, and the 4 to 6 ps
# that flat timing at the top loses inside a partition
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15

include $(GARUT_ROOT)/flow/garut_row_lane/cts.mk
include $(GARUT_ROOT)/flow/garut_row_lane/route.mk

# The low-power revision: every memory clock pin is behind its own gate, which the tree's hooks
# take off the clock and join beside its memory once the tree stands. Spare cells stand in groups
# on a grid of 9 by 4 tiles, which leaves no point of the cell area farther than 25 um from a
# group, and stay off the scan chains.
ifeq ($(GARUT_REVISION),lp)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(GARUT_ROOT)/flow/scripts/spare_cells.tcl
export SPARE_GRID = 9 4
export SCAN_EXCLUDE = spare_*
export PRE_CTS_TCL = $(GARUT_ROOT)/flow/garut_row_lane/lp_pre_cts.tcl
export POST_CTS_TCL = $(GARUT_ROOT)/flow/garut_row_lane/lp_post_cts.tcl
endif
