# scan chains by location after global placement: the flops are ordered along a
# serpentine over horizontal bands and cut into SCAN_CHAINS chains of equal length.
# SDFH has QN alone, so every link inverts the shifted bit. Chain k starts at port
# scan_in[k] and ends at port scan_out[k]. With SCAN_HEAD = INSTANCE/PIN it starts at that
# instance's output PIN[k] instead, which then no longer drives scan_out[k], so that the
# chain comes out of hardened blocks into the level's own flops.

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

  proc stitch {} {
    variable band
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set chains $::env(SCAN_CHAINS)
    set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]
    set tail [expr {[info exists ::env(SCAN_TAIL)] ? $::env(SCAN_TAIL) : "scan_out"}]
    set head [expr {[info exists ::env(SCAN_HEAD)] ? $::env(SCAN_HEAD) : ""}]

    set flops {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($band * $dbu))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key [$inst getName] $inst]
      }
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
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
