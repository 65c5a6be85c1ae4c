# memory clock pins against the registers' mean clock arrival, with their slew, on a routed
# database and its extracted parasitics, at one corner
foreach lib $::env(GARUT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(GARUT_LEFS) {
  read_lef $lef
}
read_def $::env(GARUT_DEF)
read_spef $::env(GARUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GARUT_SDC)
set_propagated_clock [all_clocks]

set times {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]
      || [string match spare_* [get_full_name $cell]]} {
    continue
  }
  set time [get_property $pin arrival_max_rise]
  if {$time ne "" && $time ne "INF" && $time ne "-INF"} {
    lappend times $time
  }
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

set report [open $::env(GARUT_REPORT) w]
puts $report [format "corner %s, %d register clock pins, mean arrival %.1f ps, %.1f to %.1f ps" $::env(GARUT_CORNER) \
  [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
puts $report [format "%-60s %10s %10s %10s %s" pin arrival offset slew driver]
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "is_memory" *] -filter "direction == input"] {
  if {![string match *clk [get_property $pin lib_pin_name]]} {
    continue
  }
  set time [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  set driver [get_full_name [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]]
  puts $report [format "%-60s %10.1f %10.1f %10.1f %s" [get_full_name $pin] $time [expr {$time - $mean}] $slew $driver]
}
close $report
