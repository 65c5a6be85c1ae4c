# The tree builder balances each partition's clock pin as if it were a register, but the
# partition's port registers sit its own insertion delay behind the pin (the routed
# partition's figure, written with its views). Buffers go in front of each pin, each sized
# from TOP_LANE_CLOCK_BUFFERS, until those registers meet the mean arrival of the top's
# registers that exchange data with the partitions. The flow sources this inside a procedure,
# so what lane_offset reads is global.
set block [ord::get_db_block]
set ::lane_insertion [string trim [read [open $::env(TOP_LANE_INSERTION_FILE)]]]
set lane_buffers {}
foreach name $::env(TOP_LANE_CLOCK_BUFFERS) {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 930 "no cell $name"
  }
  lappend lane_buffers $master
}
set lanes [get_cells -filter "ref_name == garut_row_lane" *]

proc rise_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" || abs($arrival) > 1e10 } {
    utl::error FLW 931 "[get_full_name $pin] has no clock arrival"
  }
  return $arrival
}

proc mean_arrival { cells } {
  set sum 0.0
  set count 0
  foreach name $cells {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock"] {
      set sum [expr {$sum + [rise_arrival $pin]}]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 932 "no top register exchanges data with the partitions"
  }
  return [expr {$sum / $count}]
}

# lateness of a partition's port registers against the top's
proc lane_offset { lane } {
  estimate_parasitics -placement
  return [expr {[rise_arrival [get_pins $lane/clk]] + $::lane_insertion - $::target}]
}

set lane_inputs [get_pins -of_objects $lanes -filter "direction == input && name !~ scan* && name != clk"]
set lane_outputs [get_pins -of_objects $lanes -filter "direction == output && name !~ scan*"]
set neighbours {}
foreach cell [concat [get_fanout -from $lane_outputs -endpoints_only -only_cells] \
    [get_fanin -to $lane_inputs -startpoints_only -only_cells]] {
  if { [get_property $cell ref_name] ne "garut_row_lane" } {
    lappend neighbours [get_full_name $cell]
  }
}
set neighbours [lsort -unique $neighbours]
set ::target [mean_arrival $neighbours]
puts [format "cts: %d top registers beside the partitions at %.1f ps on average, the partitions' port registers %.1f ps behind their pins" \
  [llength $neighbours] $::target $::lane_insertion]

set lane_names {}
foreach cell $lanes {
  lappend lane_names [get_full_name $cell]
}
foreach lane [lsort $lane_names] {
  set inst [$block findInst $lane]
  set offset [lane_offset $lane]
  set start $offset
  set count 0
  while { $offset < 0 && $count < 4 } {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [lindex $lane_buffers 0] clkbuf_${lane}_$count]
    set output [odb::dbNet_create $block clknet_${lane}_$count]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    detailed_placement

    # the size that comes nearest; another buffer follows while the registers stay early
    set best {}
    foreach master $lane_buffers {
      $buffer swapMaster $master
      set candidate [lane_offset $lane]
      if { $best eq {} || abs($candidate) < abs($best_offset) } {
        set best $master
        set best_offset $candidate
      }
    }
    if { abs($best_offset) >= abs($offset) } {
      odb::dbInst_destroy $buffer
      $iterm disconnect
      $iterm connect $net
      odb::dbNet_destroy $output
      break
    }
    $buffer swapMaster $best
    detailed_placement
    set offset [lane_offset $lane]
    incr count
  }
  set masters {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend masters [[[$block findInst clkbuf_${lane}_$index] getMaster] getName]
  }
  puts [format "cts: %s clocked through %d added buffers (%s), its port registers %+.1f ps from the top's (%+.1f ps before)" \
    $lane $count [join $masters ", "] $offset $start]
}
