# ECO 1 on the routed top of release 1.0: FRAME_FLIPS. The cells of the patch module go into
# free sites beside the logic that they serve, no released cell moves, the new registers hang
# on leaves of the released clock tree and join the top's own scan segment, and only the nets
# that the change touches are routed again.

# libraries at both corners, the routed top and its functional constraints
define_corners slow fast
foreach lib $::env(GARUT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(GARUT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(GARUT_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(GARUT_SDC)
set_propagated_clock [all_clocks]
source $::env(GARUT_ECO_CELLS)

# the release's routing layers and track reserves; the global router keeps the routes of
# every net that the change leaves alone
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10
global_route -start_incremental

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(GARUT_WORK)/eco1.txt w]
proc say {text} {
  global report
  puts $report $text
  puts $text
}

# queries; a register is found by its name in the RTL up to the synthesis suffix after '$'
set registers {}
foreach inst [$block getInsts] {
  set plain [string map {"\\" ""} [$inst getName]]
  set cut [string first "\$" $plain]
  if {$cut > 0} {
    dict lappend registers [string range $plain 0 [expr {$cut - 1}]] $inst
  }
}
proc one_register {name} {
  global registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "no single register is named $name"
  }
  return [lindex [dict get $registers $name] 0]
}

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# an output port's value before the port's own buffers
proc port_source {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  while {[set driver [net_driver $net]] ne "" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# an input port's value behind its input buffer
proc port_load {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[is_buffer [$iterm getInst]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# the net of a buffer tree, same polarity as its root, whose driver is nearest a point
proc nearest_in_tree {root point} {
  set best $root
  set best_distance 1e18
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [net_driver $net]
    if {$driver ne ""} {
      set here [distance [center [$driver getInst]] $point]
      if {$here < $best_distance} {
        set best $net
        set best_distance $here
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $best
}

# where the change meets the released netlist
set stream_drivers {}
foreach port {m_axis_tvalid m_axis_tlast m_axis_tuser[0] m_axis_tuser[1] m_axis_tuser[2]} {
  set net [port_source $port]
  dict set joins port:$port $net
  lappend stream_drivers [center [[net_driver $net] getInst]]
}
dict set joins port:m_axis_tready [port_load m_axis_tready]
set stream_x 0
set stream_y 0
foreach point $stream_drivers {
  set stream_x [expr {$stream_x + [lindex $point 0] / [llength $stream_drivers]}]
  set stream_y [expr {$stream_y + [lindex $point 1] / [llength $stream_drivers]}]
}
set stream_center [list $stream_x $stream_y]
set core_reset [one_register u_core_reset.core_reset_n]
dict set joins port:core_reset_qn [nearest_in_tree [[$core_reset findITerm QN] getNet] $stream_center]
for {set bit 0} {$bit < 10} {incr bit} {
  set register [one_register "u_registers.read_address\[$bit\]"]
  dict set joins port:read_address_qn\[$bit\] [[$register findITerm QN] getNet]
}
foreach name {read_held address_held data_held bvalid rvalid flag_wait} {
  dict set joins port:${name}_qn [[[one_register u_registers.$name] findITerm QN] getNet]
}

# read data bits 10:0, 14:12 and 16: the register's D input moves behind the new term
set read_bits {0 1 2 3 4 5 6 7 8 9 10 12 13 14 16}
set new_nets {}
for {set index 0} {$index < 15} {incr index} {
  set register [one_register "u_registers.rdata\[[lindex $read_bits $index]\]"]
  set d [$register findITerm D]
  dict set joins port:rdata_old\[$index\] [$d getNet]
  set net [odb::dbNet_create $block "eco1_rdata_[lindex $read_bits $index]"]
  $d disconnect
  $d connect $net
  dict set joins port:rdata_new\[$index\] $net
  lappend new_nets $net
}

say "joins"
dict for {port net} $joins {
  say "  $port [$net getName]"
}

# cells, with scan twins for the registers; a released net feeds the new pins through a buffer
# of its own beside its driver, so that the released paths see one short stub only
set port_loads {}
foreach cell $eco_cells {
  lassign $cell name master pins
  foreach {pin net_name} $pins {
    if {[string match port:* $net_name] && $net_name ne "port:clk"} {
      dict lappend port_loads $net_name $name
    }
  }
}
set new_insts {}
set new_registers {}
set touched_nets {}
set taps {}
set tap_insts {}
foreach cell $eco_cells {
  lassign $cell name master pins
  if {$master eq "DFFHQNx1_ASAP7_75t_R"} {
    set master SDFHx1_ASAP7_75t_R
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lappend new_insts $inst
  if {[string match SDFH* $master]} {
    lappend new_registers $inst
  }
  foreach {pin net_name} $pins {
    if {$net_name eq "port:clk"} {
      continue
    }
    if {[string match port:* $net_name]} {
      set net [dict get $joins $net_name]
      if {[lsearch -exact $new_nets $net] < 0} {
        if {![dict exists $taps $net_name]} {
          set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "eco1_tap[dict size $taps]"]
          set tap_net [odb::dbNet_create $block "eco1_tap[dict size $taps]_net"]
          [$tap findITerm A] connect $net
          [$tap findITerm Y] connect $tap_net
          lappend new_insts $tap
          lappend tap_insts $tap
          lappend new_nets $tap_net
          lappend touched_nets $net
          dict set taps $net_name $tap_net
        }
        set net [dict get $taps $net_name]
      } else {
        lappend touched_nets $net
      }
    } else {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend new_nets $net
      }
    }
    [$inst findITerm $pin] connect $net
  }
}
say "cells added by the patch: [llength $new_insts], registers [llength $new_registers]"

# Places: each new cell goes to the mean place of what its nets join, solved by repeated
# averaging; released pins stand still and pull the stream logic to egress and the read
# entry to the read-data registers.
proc net_anchor {net skip} {
  upvar places places
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip} {
      continue
    }
    if {[dict exists $places $inst]} {
      set point [dict get $places $inst]
    } else {
      set point [center $inst]
    }
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
    incr count
  }
  return [list $sum_x $sum_y $count]
}

set places {}
foreach inst $new_insts {
  dict set places $inst $stream_center
}
# a tap buffer stands beside the released driver of its net
foreach tap $tap_insts {
  dict set places $tap [center [[net_driver [[$tap findITerm A] getNet]] getInst]]
}
for {set round 0} {$round < 200} {incr round} {
  foreach inst $new_insts {
    if {[lsearch -exact $tap_insts $inst] >= 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [net_anchor $net $inst] x y n
      if {$n > 0} {
        set sum_x [expr {$sum_x + $x / $n}]
        set sum_y [expr {$sum_y + $y / $n}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# room: fill and decap cells come out, and the gaps are filled again after routing
remove_fillers

# legal sites for the new cells alone, every released cell held in place
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
dict for {inst point} $places {
  lassign $point x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $new_insts {
  lassign [dict get $places $inst] x y
  lassign [center $inst] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
say [format "largest step from its place to a legal site: %.2f um" [expr {double($moved) / $dbu}]]

# clock: each new register on the nearest leaf of clk whose registers the tree clocks within
# 15 ps of the mean of all registers, at most four new loads to a leaf; leaves that feed clock
# gates or memories run early and are passed by
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    continue
  }
  set time [get_property $pin arrival_max_rise]
  if {$time ne "" && $time ne "INF" && $time ne "-INF"} {
    lappend arrivals $time
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
say [format "mean clock arrival at the registers: %.1f ps" $mean_arrival]
set leaf_time {}
foreach inst $held {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match clknet_leaf_*_clk [[$clock getNet] getName]]} {
    continue
  }
  set leaf [$clock getNet]
  if {[dict exists $leaf_time $leaf]} {
    continue
  }
  set time [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  dict set leaf_time $leaf $time
}
set leaf_users {}
foreach register $new_registers {
  set point [center $register]
  set best ""
  set best_distance 1e18
  foreach inst $held {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set leaf [$clock getNet]
    if {![dict exists $leaf_time $leaf] || abs([dict get $leaf_time $leaf] - $mean_arrival) > 15} {
      continue
    }
    if {[dict exists $leaf_users $leaf] && [dict get $leaf_users $leaf] >= 4} {
      continue
    }
    set here [distance [center $inst] $point]
    if {$here < $best_distance} {
      set best $leaf
      set best_distance $here
    }
  }
  [$register findITerm CLK] connect $best
  dict incr leaf_users $best
  lappend touched_nets $best
}
say "clock leaves that take new registers: [dict size $leaf_users]"
dict for {leaf users} $leaf_users {
  say [format "  %s %d, %.1f ps" [$leaf getName] $users [dict get $leaf_time $leaf]]
}

# scan: the new registers join the top's own segment between two of its registers, A and B,
# where A is the top's register nearest the new ones whose successor is also the top's
set middle [center [lindex $new_registers 0]]
set best ""
set best_distance 1e18
foreach inst $held {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_in [$inst findITerm SI]
  set driver [net_driver [$scan_in getNet]]
  if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set here [distance [center [$driver getInst]] $middle]
  if {$here < $best_distance} {
    set best $inst
    set best_distance $here
  }
}
set successor $best
set chain_net [[$successor findITerm SI] getNet]
set predecessor [[net_driver $chain_net] getInst]
set scan_enable [[$successor findITerm SE] getNet]
say "scan: new registers between [$predecessor getName] and [$successor getName]"
lappend touched_nets $chain_net $scan_enable

# order by nearest neighbour from A
set order {}
set left $new_registers
set point [center $predecessor]
while {[llength $left] > 0} {
  set best_index 0
  set best_distance 1e18
  for {set index 0} {$index < [llength $left]} {incr index} {
    set here [distance [center [lindex $left $index]] $point]
    if {$here < $best_distance} {
      set best_index $index
      set best_distance $here
    }
  }
  set register [lindex $left $best_index]
  lappend order $register
  set left [lreplace $left $best_index $best_index]
  set point [center $register]
}
set previous $chain_net
foreach register $order {
  [$register findITerm SI] connect $previous
  [$register findITerm SE] connect $scan_enable
  set previous [[$register findITerm QN] getNet]
}
set successor_in [$successor findITerm SI]
$successor_in disconnect
$successor_in connect $previous
lappend touched_nets $previous

# Repair of the new logic alone: every released cell and net is held, but for the two scan
# nets that the new registers join, so that buffers and sizes land on the change.
set touched_nets [lsort -unique $touched_nets]
set free_nets {}
foreach net [concat $new_nets [list $chain_net $previous]] {
  dict set free_nets $net 1
}
foreach net [$block getNets] {
  if {![dict exists $free_nets $net]} {
    $net setDoNotTouch 1
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 20
foreach inst $held {
  $inst setPlacementStatus FIRM
}
detailed_placement
check_placement -verbose
foreach inst $held {
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set known {}
foreach inst [concat $held $new_insts] {
  dict set known $inst 1
}
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $known $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend repair_cells $inst
  }
}
say "cells added by repair: [llength $repair_cells]"
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && ![dict exists $free_nets $net] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 0} {
    lappend new_nets $net
  }
}

# every new cell is powered
global_connect

say "released nets with new pins: [llength $touched_nets]"
foreach net $touched_nets {
  say "  [$net getName]"
}
say "new nets: [llength $new_nets]"

# routing: the touched nets lose their wires, and the global and detailed routers lay the
# new nets and those again
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(GARUT_WORK)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(GARUT_WORK)/antennas.rpt

# fill again, then the database and the views that sign-off reads
filler_placement $::env(GARUT_FILL_CELLS)
global_connect
write_db $::env(GARUT_WORK)/eco1.odb
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(GARUT_WORK)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(GARUT_WORK)/6_final.v -remove_cells $physical
set names [open $::env(GARUT_WORK)/touched_nets.txt w]
foreach net [concat $touched_nets $new_nets] {
  puts $names [$net getName]
}
close $names
close $report
