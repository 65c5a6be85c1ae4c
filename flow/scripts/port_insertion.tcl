# mean clock arrival at the registers behind the ports, for the top's tree to balance against
proc write_port_insertion { path } {
  set inputs [get_ports [all_inputs -no_clocks] -filter "name !~ scan*"]
  set outputs [get_ports [all_outputs] -filter "name !~ scan*"]
  set sum 0.0
  set count 0
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]] {
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      set arrival [get_property $pin arrival_max_rise]
      if { $arrival eq "" || abs($arrival) > 1e10 } {
        error "views: [get_full_name $pin] has no clock arrival"
      }
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if { $count == 0 } {
    error "views: no register behind the ports"
  }
  set file [open $path w]
  puts $file [format "%.1f" [expr {$sum / $count}]]
  close $file
  puts [format "views: %d port registers, mean clock arrival %.1f ps" $count [expr {$sum / $count}]]
}
