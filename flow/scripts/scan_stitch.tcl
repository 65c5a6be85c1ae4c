# scan chains by location after global placement: the flops are ordered along a
# serpentine over horizontal bands and cut into SCAN_CHAINS chains of equal length.
# SDFH has QN alone, so every link inverts the shifted bit. Chain k starts at port
# scan_in[k] and ends at port scan_out[k]. With SCAN_HEAD = INSTANCE/PIN it starts at that
# instance's output PIN[k] instead, which then no longer drives scan_out[k], so that the
# chain comes out of hardened blocks into the level's own flops. With SCAN_ENTRY =
# INSTANCE/PIN and SCAN_ENTRY_FLOPS = n, the n flops on the clock port's own net nearest to
# port scan_in[k] form a head that the port feeds and that drives that instance's input PIN[k],
# so that the port's input delay ends at a flop beside it; the rest of the chain is unchanged.
# Flops whose names match a pattern of SCAN_EXCLUDE (spare_*, say) stay off the chains.

namespace eval garut_stitch {
  variable band 5.4
  variable port_buffer BUFx2_ASAP7_75t_R

  proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $iterm connect $net
    }
    return $net
  }

  proc port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "stitch: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $port]
      $bterm connect $net
    }
    return $net
  }

  # the output port leaves its tie net for a buffer of the chain's last QN, since the flow
  # buffered its ports before the chains existed
  proc drive_port {block port net} {
    variable port_buffer
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      set loads 0
      foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {!$loads && ![llength [$old getBTerms]]} {
        foreach iterm [$old getITerms] {
          set inst [$iterm getInst]
          if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
          }
        }
        odb::dbNet_destroy $old
      }
    }
    regsub -all {[][]} $port _ stem
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "${stem}buffer"]
    set tail [odb::dbNet_create $block "${stem}net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tail
    $bterm connect $tail
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [[[ord::get_db_block] getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
  }

  # the chain's last QN drives an instance's scan input in place of the port's net
  proc drive_pin {block tail chain net} {
    lassign [split $tail /] name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "stitch: no instance $name"
    }
    set iterm [$inst findITerm "$pin\[$chain\]"]
    if {$iterm eq "NULL"} {
      error "stitch: $name has no pin $pin\[$chain\]"
    }
    $iterm disconnect
    $iterm connect $net
  }

  # the chain's first flop reads an instance's scan output; the port that it drove, and the
  # buffers that the flow put between them, are taken off
  proc head_net {block head chain} {
    lassign [split $head /] name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "stitch: no instance $name"
    }
    set iterm [$inst findITerm "$pin\[$chain\]"]
    if {$iterm eq "NULL"} {
      error "stitch: $name has no pin $pin\[$chain\]"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "stitch: $name/$pin\[$chain\] is not connected"
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set buffers {}
    set trace $net
    while {[$port getNet] ne $trace} {
      set loads {}
      foreach load [$trace getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1 || [llength [$trace getBTerms]]} {
        error "stitch: $name/$pin\[$chain\] does not lead to scan_out\[$chain\] through buffers alone"
      }
      set buffer [[lindex $loads 0] getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "stitch: $name/$pin\[$chain\] does not lead to scan_out\[$chain\] through buffers alone"
      }
      lappend buffers $buffer
      set trace [[$buffer findITerm Y] getNet]
    }
    $port disconnect
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$output ne $net && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
        odb::dbNet_destroy $output
      }
    }
    return $net
  }

  # the n flops clocked straight from the clock port, that is, not behind a clock gate,
  # nearest to port scan_in[chain], for each chain in turn
  proc entry_flops {block flops chains n} {
    set clock_port [expr {[info exists ::env(SCAN_CLOCK_PORT)] ? $::env(SCAN_CLOCK_PORT) : "clk"}]
    set clock_net [[$block findBTerm $clock_port] getNet]
    set free {}
    foreach flop $flops {
      if {[[[lindex $flop 3] findITerm CLK] getNet] eq $clock_net} {
        lappend free [lindex $flop 3]
      }
    }
    set heads {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      set ranked {}
      foreach inst $free {
        lassign [$inst getLocation] x y
        lappend ranked [list [expr {abs($x - $px) + abs($y - $py)}] [$inst getName] $inst]
      }
      set ranked [lsort -index 1 $ranked]
      set ranked [lsort -integer -index 0 $ranked]
      if {[llength $ranked] < $n} {
        error "stitch: too few flops on $clock_port for the heads of the chains"
      }
      # the nearest first: it takes the port
      set chosen [lmap entry [lrange $ranked 0 [expr {$n - 1}]] {lindex $entry 2}]
      lappend heads $chosen
      set free [lmap inst $free {if {[lsearch -exact $chosen $inst] >= 0} continue; set inst}]
    }
    return $heads
  }

  # the head of a chain: the port's net feeds its first flop, and its last drives the entry pin
  proc stitch_entry {block entry chain members} {
    lassign [split $entry /] name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "stitch: no instance $name"
    }
    set iterm [$inst findITerm "$pin\[$chain\]"]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "stitch: $name has no connected pin $pin\[$chain\]"
    }
    set previous [$iterm getNet]
    $iterm disconnect
    set link 0
    foreach flop $members {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [net_of $block [$flop findITerm QN] "scan_entry_${chain}_[incr link]"]
    }
    $iterm connect $previous
    puts "stitch: chain $chain, head of [llength $members] flops from scan_in\[$chain\] to $name/$pin\[$chain\]: [lmap flop $members {$flop getName}]"
  }

  proc stitch {} {
    variable band
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set chains $::env(SCAN_CHAINS)
    set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]
    set tail [expr {[info exists ::env(SCAN_TAIL)] ? $::env(SCAN_TAIL) : "scan_out"}]
    set head [expr {[info exists ::env(SCAN_HEAD)] ? $::env(SCAN_HEAD) : ""}]
    set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

    set flops {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set held 0
        foreach pattern $exclude {
          if {[string match $pattern [$inst getName]]} {
            set held 1
          }
        }
        if {$held} {
          continue
        }
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($band * $dbu))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key [$inst getName] $inst]
      }
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]

    set entry [expr {[info exists ::env(SCAN_ENTRY)] ? $::env(SCAN_ENTRY) : ""}]
    if {$entry ne ""} {
      set heads [entry_flops $block $flops $chains $::env(SCAN_ENTRY_FLOPS)]
      set taken [concat {*}$heads]
      set flops [lmap flop $flops {if {[lsearch -exact $taken [lindex $flop 3]] >= 0} continue; set flop}]
      for {set chain 0} {$chain < $chains} {incr chain} {
        stitch_entry $block $entry $chain [lindex $heads $chain]
      }
    }

    set count [llength $flops]
    if {$count < $chains} {
      error "stitch: $count scan flops for $chains chains"
    }

    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
      set end [expr {($chain + 1) * $count / $chains}]
      set members [lmap flop [lrange $flops $start [expr {$end - 1}]] {lindex $flop 3}]

      # no chain ends on a synchronizer's first stage
      set last [expr {[llength $members] - 1}]
      for {set i $last} {$i > 0} {incr i -1} {
        set name [[lindex $members $i] getName]
        set held 0
        foreach pattern $not_last {
          if {[string match $pattern $name]} {
            set held 1
          }
        }
        if {!$held} {
          break
        }
      }
      if {$i != $last} {
        set moved [lindex $members $i]
        set members [linsert [lreplace $members $i $i] $last $moved]
      }

      if {$head ne ""} {
        set previous [head_net $block $head $chain]
      } else {
        set previous [port_net $block "scan_in\[$chain\]"]
      }
      set link 0
      foreach inst $members {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set previous [net_of $block [$inst findITerm QN] "scan_link_${chain}_[incr link]"]
      }
      if {[string match */* $tail]} {
        drive_pin $block $tail $chain $previous
      } else {
        drive_port $block "$tail\[$chain\]" $previous
      }
      puts "stitch: chain $chain, [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
      set start $end
    }
  }
}

garut_stitch::stitch

# new port buffers join the supply nets like every other cell
global_connect
