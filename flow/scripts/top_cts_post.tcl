set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the net that a leaf of the tree traces back to, through the tree's buffers and inverters;
# a clock gate ends the trace, so gated branches never take a memory
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if { ![string match BUF* [$master getName]] && ![string match INV* [$master getName]] } {
      return $net
    }
    set input [input_net [$driver getInst]]
    if { $input eq "NULL" } {
      return $net
    }
    set net $input
  }
  return $net
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc centre { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# leaf nets of the register tree, by the root that each traces back to
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] || [string match ICG* [$master getName]] || [$iterm getNet] eq "NULL" } {
    continue
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  if { ![info exists root([$net getName])] } {
    set root([$net getName]) [[clock_root $net] getName]
  }
  lappend leaves [list $net [$iterm getInst] $root([$net getName])]
}

# Each memory gets a leaf of its own: a cell beside its clock pins, driven by the net that
# drives the leaf of its nearest register, so that it sits at the same depth as that leaf.
# Behind an inverting leaf the cell is an inverter, so that the memory keeps the edge.
set buffer_master [[ord::get_db] findMaster $::env(TOP_MEMORY_CLOCK_BUFFER)]
set inverter_master [[ord::get_db] findMaster $::env(TOP_MEMORY_CLOCK_INVERTER)]
set count 0
foreach inst_name [lsort -unique [lmap entry $::memory_clock_pins { lindex $entry 0 }]] {
  set inst [$block findInst $inst_name]
  set pins {}
  foreach entry $::memory_clock_pins {
    lassign $entry name pin_name root_name
    if { $name eq $inst_name } {
      lappend pins [$inst findITerm $pin_name]
    }
  }
  lassign [centre [[lindex $pins 0] getBBox]] x y

  set best {}
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net register leaf_root
    if { $leaf_root ne $root_name } {
      continue
    }
    lassign [$register getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if { $best eq {} || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq {} } {
    utl::error FLW 922 "no leaf of the $root_name tree for $inst_name"
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [input_net $leaf_driver]
  set master [expr {[string match INV* [[$leaf_driver getMaster] getName]] ? $inverter_master : $buffer_master}]

  set buffer [odb::dbInst_create $block $master clkbuf_memory_$count]
  set net [odb::dbNet_create $block clknet_memory_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set offset [expr {round(3.0 * $dbu)}]
  set side [expr {[$inst getOrient] eq "MY" ? [[$inst getBBox] xMax] + $offset : [[$inst getBBox] xMin] - $offset}]
  $buffer setLocation $side $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s, beside %s" $inst_name [$buffer getName] [$parent getName] [$best getName]]
  incr count
}
global_connect
detailed_placement

# port budgets count from the mean arrival of the tree just built
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] top_cts_lanes.tcl]

# the delay cells, which the platform bars, give hold repair at the ports about three times
# the delay of a buffer of their area
unset_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
