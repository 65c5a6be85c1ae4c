# times in ps, capacitances in fF

# clk
# The period in ps is 1000 for release 1.1 and 909 for the 1.1 GHz grade. Sign-off's mode and the
# flow's make give it as CLK_PERIOD; without it the period is release 1.1's.
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the memories have a typical view only
set macro_views [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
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

# port budgets
# Every port but clk and the scan ports goes straight to or from a flop of the partition,
# so each top path across the channel is flop to flop in one period less 30 ps of uncertainty.
# The top gets the delay given here for its own flop, the channel's repeaters and the other
# partition or spine flop; the partition keeps the rest of the period (clock-to-output or port
# to flop, the route to the pin and setup). Both directions split the same way.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {$clk_period == 1000} {
  # release 1.1: the top gets 650 ps of every group and the partition keeps 350 ps
  set_input_delay {*}$outside -max 650 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 650 $outputs
  set_output_delay {*}$outside -min 0 $outputs
} elseif {$clk_period == 909} {
  # The 1.1 GHz grade: each group is split from the figures of release 1.1's layouts (port
  # budgets of the row-lane partition). The bus and broadcast groups, where the top used 617
  # to 648 ps and the partition 237 to 257 ps, give the top 630 to 640 ps; the rest, which use
  # far less of the top's share, give it 580 to 600 ps and keep more inside.
  set groups {
    input  row_in_*    630
    input  row_read_*  600
    output row_out_*   640
    output report_*    630
    output partial_*   630
    input  merged_*    630
    input  sched_*     580
    output status_*    580
    input  cfg_*       600
    input  rst_n       580
    input  lane_id*    580
    input  scan_en     580
    input  scan_in*    600
    output scan_out*   580
  }
  set budgeted 0
  foreach {direction pattern given} $groups {
    set ports [get_ports $pattern]
    incr budgeted [llength $ports]
    if {$direction eq "input"} {
      set_input_delay {*}$outside -max $given $ports
      set_input_delay {*}$outside -min 0 $ports
    } else {
      set_output_delay {*}$outside -max $given $ports
      set_output_delay {*}$outside -min 0 $ports
    }
  }
  # each port but clk in exactly one group
  if {$budgeted != [llength $inputs] + [llength $outputs]} {
    error "garut_row_lane.func.sdc: $budgeted ports in the budget groups, [expr {[llength $inputs] + [llength $outputs]}] ports to budget"
  }
} else {
  error "garut_row_lane.func.sdc: no port budgets for a period of $clk_period ps"
}
