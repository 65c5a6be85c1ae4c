# times in ps, capacitances in fF

# clk
# The period in ps is 1000 for release 1.1 and 909 for the 1.1 GHz grade. Sign-off's mode and the
# flow's make give it as CLK_PERIOD; without it the period is release 1.1's. The neighbours'
# delays below are in absolute time and stay the same in both.
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# reg_clk
# The clock gate passes one clk pulse in two, so reg_clk rises with clk, stays high for
# half a core cycle and low for one and a half: clk edges 1, 2 and 5. A divide-by-2 would
# claim a high phase of a whole core cycle, which the gate never gives. The edge list follows
# the period of clk: 2000 ps with a high phase of 500 ps, or 1818 ps with 454.5 ps.
create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_clock_gate*/GCLK]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the memories have a typical view only
set macro_views [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_views
set_timing_derate -late 1.10 -cell_delay $macro_views

# mode
# sign-off holds scan_en at 0 in this mode; the flow leaves it free so that the shift
# paths between neighbouring flops get hold repair at the functional clock
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# ingress, west edge
set_input_delay {*}$core -max 400 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$core -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# egress, east edge
set_input_delay {*}$core -max 500 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 500 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]

# pass-through, north to south
set_input_delay {*}$core -max 450 [get_ports pass_in*]
set_input_delay {*}$core -min 0 [get_ports pass_in*]
set_output_delay {*}$core -max 450 [get_ports pass_out*]
set_output_delay {*}$core -min 0 [get_ports pass_out*]

# resets, register clock phase and scan, on clk
set_input_delay {*}$core -max 500 [get_ports {rst_n reg_clk_en scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n reg_clk_en scan_en scan_in*}]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# AXI4-Lite, west edge, on reg_clk
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$register -max 900 $axil_inputs
set_input_delay {*}$register -min 0 $axil_inputs
set_output_delay {*}$register -max 900 $axil_outputs
set_output_delay {*}$register -min 0 $axil_outputs

# register domain reset and interrupt, on reg_clk
set_input_delay {*}$register -max 500 [get_ports reg_rst_n]
set_input_delay {*}$register -min 0 [get_ports reg_rst_n]
set_output_delay {*}$register -max 500 [get_ports irq]
set_output_delay {*}$register -min 0 [get_ports irq]
