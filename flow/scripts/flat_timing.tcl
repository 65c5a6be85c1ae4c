foreach lib $::env(GARUT_LIBS) {
  read_liberty $lib
}

# both levels from their final netlists
foreach netlist $::env(GARUT_NETLISTS) {
  read_verilog $netlist
}
link_design garut_ecc

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(GARUT_SDC)
set_propagated_clock [all_clocks]

# The top's constraints derate only the memories that the top holds. The row buffers inside
# the partitions have a typical view too, so they get the partition's 10%.
set row_buffers [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay $row_buffers
set_timing_derate -late 1.10 -cell_delay $row_buffers

# parasitics of the top, then of each partition by its instance path
read_spef $::env(GARUT_SPEF)
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  if {[get_cells -quiet $lane] eq ""} {
    error "flat timing: the top has no partition $lane"
  }
  read_spef -path $lane $::env(GARUT_LANE_SPEF)
}

proc figure {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}

set report $::env(GARUT_REPORT)
set file [open $report w]
puts $file "flat timing of garut_ecc and its partitions, corner $::env(GARUT_CORNER), mode $::env(SIGNOFF_MODE)"
foreach {kind side} {setup max hold min} {
  puts $file "$kind worst slack [figure [sta::worst_slack -$side]] ps"
  puts $file "$kind total negative slack [figure [sta::total_negative_slack -$side]] ps"
  puts $file "$kind violating endpoints [sta::endpoint_violation_count $side]"
}
close $file

proc heading {text} {
  set file [open $::report a]
  puts $file "\n$text"
  close $file
}

# worst endpoints, then the worst paths with both clock trees expanded
foreach {kind side} {setup max hold min} {
  heading "$kind, worst endpoints"
  report_checks -path_delay $side -group_path_count 20 -format end -digits 1 >> $report

  heading "$kind, worst paths"
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap} \
    -digits 1 >> $report
}

heading "end of the flat timing report"
