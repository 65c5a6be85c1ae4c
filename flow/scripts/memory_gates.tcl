# Gated memory clocks in the clock-tree hooks of both levels. Each memory clock pin sits behind a
# clock gate of its own. The tree builder would hang the gates on the register tree as sinks and
# the pins on branches of their own, so the gates leave the clock before the tree is built. After
# it, each gate stands beside its memory, clocked from a net of the register tree one level above
# its leaves, and drives the pin through a buffer of its own, since the flow keeps clock gates at
# their smallest size. Of the nets and buffer sizes tried, the pair that brings the memory's edge
# nearest the registers' mean arrival is kept.
source [file join [file dirname [info script]] macro_clocks.tcl]

namespace eval garut_memory_gates {
  variable gates {}
  variable driver_cells {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
  variable report {}

  proc memory_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$master getName] in $::env(MACRO_NAMES) && [[$iterm getMTerm] getName] in {clk rclk wclk}}
  }

  proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
  }

  # every memory clock pin must stand behind a gate whose output drives memory pins alone
  proc detach {} {
    variable gates
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $::env(MACRO_NAMES)} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![memory_pin $iterm]} {
          continue
        }
        set net [$iterm getNet]
        set gate [expr {$net eq "NULL" ? "NULL" : [garut_macro_clocks::driver $net]}]
        if {$gate eq "NULL" || ![is_gate $gate]} {
          error "memory gates: [$inst getName]/[[$iterm getMTerm] getName] is not behind a clock gate"
        }
        foreach load [$net getITerms] {
          if {![$load isOutputSignal] && ![memory_pin $load]} {
            error "memory gates: [$gate getName] also drives [[$load getInst] getName]"
          }
        }
        if {[dict exists $gates [$gate getName]]} {
          continue
        }
        set clock [$gate findITerm CLK]
        dict set gates [$gate getName] [list [[$clock getNet] getName] [$inst getName]]
        $clock disconnect
      }
    }
    puts "memory gates: [dict size $gates] gates taken off the clock net"
  }

  proc input_net {inst} {
    set inputs [garut_macro_clocks::signal_pins $inst in]
    if {[llength $inputs] != 1} {
      return NULL
    }
    [lindex $inputs 0] getNet
  }

  # inverters between a net and the clock port, or -1 where a gate or another cell stands between
  proc inversions {net} {
    set count 0
    for {set depth 0} {$depth < 64} {incr depth} {
      if {[llength [$net getBTerms]]} {
        return $count
      }
      set inst [garut_macro_clocks::driver $net]
      if {$inst eq "NULL"} {
        return -1
      }
      set master [[$inst getMaster] getName]
      if {[string match INV* $master]} {
        incr count
      } elseif {![string match BUF* $master]} {
        return -1
      }
      set net [input_net $inst]
      if {$net eq "NULL"} {
        return -1
      }
    }
    return -1
  }

  proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # nets of the register tree that may clock a gate: the inputs of the leaves nearest the memory
  # and the nets one level above them, each reaching the clock port through buffers and an even
  # number of inverters
  proc candidates {leaves x y} {
    set ranked {}
    foreach leaf $leaves {
      lassign $leaf leaf_inst input leaf_x leaf_y
      lappend ranked [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $input]
    }
    set nets {}
    set inputs 0
    foreach entry [lsort -real -index 0 $ranked] {
      set input [lindex $entry 1]
      if {[lsearch -exact $nets [$input getName]] >= 0} {
        continue
      }
      incr inputs
      set upper [garut_macro_clocks::driver $input]
      set above [expr {$upper eq "NULL" ? "NULL" : [input_net $upper]}]
      foreach net [list $above $input] {
        if {$net ne "NULL" && [lsearch -exact $nets [$net getName]] < 0 && [inversions $net] >= 0
            && [inversions $net] % 2 == 0} {
          lappend nets [$net getName]
        }
      }
      if {$inputs == 4} {
        break
      }
    }
    return $nets
  }

  proc attach {} {
    variable gates
    variable driver_cells
    variable report
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves [garut_macro_clocks::leaf_drivers $block]
    if {![llength $leaves]} {
      error "memory gates: no ungated leaf driver of the register tree"
    }
    estimate_parasitics -placement
    set target [garut_macro_clocks::mean_register_arrival]
    set report {}

    set count 0
    dict for {gate_name entry} $gates {
      lassign $entry clock_name memory_name
      set gate [$block findInst $gate_name]
      set memory [$block findInst $memory_name]
      set gated [[$gate findITerm GCLK] getNet]
      set pins {}
      foreach iterm [$gated getITerms] {
        if {[memory_pin $iterm]} {
          lappend pins $iterm
        }
      }
      lassign [centre [[lindex $pins 0] getBBox]] x y

      # gate and buffer beside the memory's clock pins, on the side where they are
      set offset [expr {round(2.0 * $dbu)}]
      set box [$memory getBBox]
      set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - 3 * $offset : [$box xMax] + $offset}]
      $gate setLocation $side $y
      $gate setPlacementStatus PLACED

      set buffer [odb::dbInst_create $block [$db findMaster [lindex $driver_cells 0]] "memory_gate_driver_$count"]
      set net [odb::dbNet_create $block "memory_gate_clock_$count"]
      $net setSigType CLOCK
      $buffer setLocation [expr {$side + $offset}] $y
      $buffer setPlacementStatus PLACED
      [lindex [garut_macro_clocks::signal_pins $buffer in] 0] connect $gated
      [lindex [garut_macro_clocks::signal_pins $buffer out] 0] connect $net
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
      }
      set pin [get_pins $memory_name/[[[lindex $pins 0] getMTerm] getName]]

      set best {}
      set clock_pin [$gate findITerm CLK]
      foreach source [candidates $leaves $x $y] {
        if {[$clock_pin getNet] ne "NULL"} {
          $clock_pin disconnect
        }
        $clock_pin connect [$block findNet $source]
        foreach cell $driver_cells {
          $buffer swapMaster [$db findMaster $cell]
          estimate_parasitics -placement
          set arrival [get_property $pin arrival_max_rise]
          set off [expr {abs($arrival - $target)}]
          if {![llength $best] || $off < [lindex $best 0]} {
            set best [list $off $source $cell $arrival]
          }
        }
      }
      if {![llength $best]} {
        error "memory gates: no net of the register tree for $gate_name"
      }
      lassign $best off source cell arrival
      $buffer swapMaster [$db findMaster $cell]
      $clock_pin disconnect
      $clock_pin connect [$block findNet $source]
      lappend report [list $memory_name [lmap iterm $pins {[$iterm getMTerm] getName}] $gate_name $source $cell $arrival]
      puts [format "memory gates: %s %s by %s and %s from %s, %.1f ps from the registers' mean arrival" \
        $memory_name [lmap iterm $pins {[$iterm getMTerm] getName}] $gate_name $cell $source $off]
      incr count
    }
    global_connect
    puts [format "memory gates: %d gates joined, registers' mean arrival %.1f ps" $count $target]
  }
}
