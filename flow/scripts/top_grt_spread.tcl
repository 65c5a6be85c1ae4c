# The cells that drive the output ports named in TOP_SPREAD_PORTS are spread over TOP_SPREAD_BOX
# (um): in the order of their ports along the edge, each to the next of TOP_SPREAD_LEVELS
# heights in turn, so that neighbours do not share the same rows of the supply grid. The
# detailed placement that follows makes them legal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set drivers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set matched 0
  foreach pattern $::env(TOP_SPREAD_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      set matched 1
    }
  }
  if {!$matched || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$bterm getBBox]
      lappend drivers [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] [$iterm getInst]]
    }
  }
}
if {![llength $drivers]} {
  error "spread drivers: no driver of $::env(TOP_SPREAD_PORTS)"
}
set drivers [lsort -index 1 $drivers]
set drivers [lsort -integer -index 0 $drivers]

lassign $::env(TOP_SPREAD_BOX) x1 y1 x2 y2
set levels $::env(TOP_SPREAD_LEVELS)
set count [llength $drivers]
set index 0
foreach entry $drivers {
  set inst [lindex $entry 2]
  set x [expr {$x1 + ($x2 - $x1) * ($index + 0.5) / $count}]
  set y [expr {$y1 + ($y2 - $y1) * ($index % $levels) / double($levels)}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr index
}
puts "spread drivers: $count cells over ($x1 $y1) ($x2 $y2) in $levels heights"
