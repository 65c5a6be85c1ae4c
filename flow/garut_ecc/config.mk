export PLATFORM = asap7
export DESIGN_NAME = garut_ecc
export DESIGN_NICKNAME = garut_ecc

# constraints; the netlist comes from synthesis as 1_2_yosys.v
export SDC_FILE = $(GARUT_ROOT)/constraints/garut_ecc.func.sdc
# Functional mode as sign-off reads it, scan_en held at 0. Left free, scan_en reached every
# partition's scan flops within the 1 ns cycle and took the repair's effort. The shift paths
# still get hold repair, because the scan flops' SI checks do not depend on SE.
export SIGNOFF_MODE = func

# libraries
# flops, taps and clock buffers take RVT, the first flavour named
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export MACRO_NAMES = fakeram7_256x32 fakeregfile_64x64
# the partition's views in use, from its routed or its placed database (top.mk)
export PARTITION_VIEWS = $(GARUT_LANE_VIEWS)
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef) \
	$(PARTITION_VIEWS)/garut_row_lane.lef
export MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PARTITION_VIEWS)/garut_row_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PARTITION_VIEWS)/garut_row_lane_fast.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)
# cells without a scan twin, latches and the platform's own; the flow gets them as
# DONT_USE_CELLS on make's command line, because the platform's settings replace it
export GARUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*

# floorplan
include $(GARUT_BUILD)/garut_ecc/outline.mk
export FOOTPRINT_TCL = $(GARUT_ROOT)/flow/scripts/top_pins.tcl
export PRE_FLOORPLAN_TCL = $(GARUT_ROOT)/flow/scripts/dont_use.tcl
export POST_FLOORPLAN_TCL = $(GARUT_ROOT)/flow/scripts/top_scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(GARUT_ROOT)/flow/scripts/top_macro_place.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# rows narrower than this are left out; it also sets the width of the register logic's
# rows west of the row-flag memories
export TOP_ROW_MIN_WIDTH = 10.8
export TAPCELL_TCL = $(GARUT_ROOT)/flow/scripts/top_tapcell.tcl
export PDN_TCL = $(GARUT_ROOT)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL = $(GARUT_ROOT)/flow/scripts/top_post_pdn.tcl

# layers: signals up to M7, the supply mesh on M8 and M9
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(GARUT_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = 8
# first stages of synchronizers, where no chain may end
export SCAN_NOT_LAST =
# chain k enters u_lane0 from scan_in[k], runs through chain k of u_lane0 to u_lane3 as the
# RTL connects them, and ends in the top's own flops, so that scan_out[k] leaves from a top
# register beside the west edge rather than from the far partition
export SCAN_HEAD = u_lane3/scan_out
# At 909 ps each chain first passes one top flop beside its scan_in pin, on clk itself, so that
# the port's input delay of 500 ps ends there and not at u_lane0's pin.
ifeq ($(CLK_PERIOD),909)
export SCAN_ENTRY = u_lane0/scan_in
export SCAN_ENTRY_FLOPS = 1
endif
# At 909 ps FRAME_FLIPS's registers and clock gates are placed in the strip east of the
# check-state memories, beside m_axis_tready, whose input delay leaves their enables 379 ps;
# placed by pull alone they sat 267 um west of the pin.
ifeq ($(CLK_PERIOD),909)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(GARUT_ROOT)/flow/scripts/top_place_groups.tcl
export TOP_GROUP_PATTERNS = u_frame_flips.*
export TOP_GROUP_BOX = 352.5 103.7 361.8 151.7
endif
# At 909 ps the 264 drivers of pass_out, which the repair puts in the spine's lowest rows where
# the pass-through corridor has no M7 straps, drew enough current there to drop VSS by 2.56%.
# They are spread over a wider and taller box before the last legalization.
ifeq ($(CLK_PERIOD),909)
export TOP_SPREAD_TCL = $(GARUT_ROOT)/flow/scripts/top_grt_spread.tcl
export TOP_SPREAD_PORTS = pass_out*
export TOP_SPREAD_BOX = 152.0 103.7 211.0 122.6
export TOP_SPREAD_LEVELS = 8
endif
# The low-power revision's spare cells stand in groups on a grid of 13 by 2 tiles over the core,
# whose rows lie in the spine alone, and stay off the scan chains.
ifeq ($(GARUT_REVISION),lp)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(GARUT_ROOT)/flow/scripts/spare_cells.tcl
export SPARE_GRID = 13 2
export SCAN_EXCLUDE = spare_*
endif
export SKIP_REPORT_METRICS = 1

# clock tree
# memories come off the tree before it is built and join its leaves after; the constraints
# are then read again, so that port budgets count from the built tree, and setup and hold
# are repaired at both corners
export PRE_CTS_TCL = $(GARUT_ROOT)/flow/scripts/top_cts_pre.tcl
export POST_CTS_TCL = $(GARUT_ROOT)/flow/scripts/top_cts_post.tcl
export TOP_SDC_FILE = $(GARUT_ROOT)/constraints/garut_ecc.func.sdc
# a memory's two clock pins load about as much as a hundred registers
export TOP_MEMORY_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export TOP_MEMORY_CLOCK_INVERTER = INVx11_ASAP7_75t_R
# each partition's clock pin gets buffers until its port registers, the figure of its views
# behind the pin, meet the top's registers beside them (top_cts_lanes.tcl)
export TOP_LANE_INSERTION_FILE = $(GARUT_LANE_VIEWS)/garut_row_lane_slow.insertion
export TOP_LANE_CLOCK_BUFFERS = BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
# flat timing across both levels reads hold a few ps worse than the partitions' views do
export HOLD_SLACK_MARGIN = 10
# delay cells for hold repair, which the platform bars with the other xp cells
export TOP_HOLD_CELLS = HB*xp67_ASAP7_75t_*
# The low-power revision: every memory clock pin is behind its own gate, which these hooks take
# off the clock and join beside its memory once the tree stands.
ifeq ($(GARUT_REVISION),lp)
export PRE_CTS_TCL = $(GARUT_ROOT)/flow/scripts/lp_top_cts_pre.tcl
export POST_CTS_TCL = $(GARUT_ROOT)/flow/scripts/lp_top_cts_post.tcl
endif

# global route, then repair on its parasitics in the hook
export PRE_GLOBAL_ROUTE_TCL = $(GARUT_ROOT)/flow/scripts/top_grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(GARUT_ROOT)/flow/scripts/top_grt_post.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# final report and GDS
export PRE_FINAL_REPORT_TCL = $(GARUT_ROOT)/flow/scripts/top_final_pre.tcl
# the partition's GDS once it is routed; the memories have no layout, and neither has the
# partition while its placed abstract stands in
export ADDITIONAL_GDS = $(TOP_LANE_GDS)
export GDS_ALLOW_EMPTY = $(if $(TOP_LANE_GDS),fake.*,fake.*|garut_row_lane)
