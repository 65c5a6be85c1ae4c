# Spare cells for later metal-only fixes are placed in groups, one in each tile of a grid of
# SPARE_GRID (columns rows) over SPARE_BOX (um, the core by default). SPARE_CELLS gives kind, cell
# and count for each member of a group. A tie cell of the group holds every input but the clock.
# Spare flops join the clock port's net, so that the tree builder gives them a leaf beside them
# like any register; with a tied clock they would be unclocked registers to every timing check.
if {![info exists ::env(SPARE_GRID)] || [string trim $::env(SPARE_GRID)] eq ""} {
  return
}

namespace eval garut_spares {
  variable cells {
    nand NAND2x1_ASAP7_75t_R 2
    nor NOR2x1_ASAP7_75t_R 2
    inv INVx1_ASAP7_75t_R 2
    aoi AOI22x1_ASAP7_75t_R 1
    xor XOR2x1_ASAP7_75t_R 1
    buf BUFx4_ASAP7_75t_R 1
    flop SDFHx1_ASAP7_75t_R 2
  }
  variable tie_cell TIELOx1_ASAP7_75t_R

  # a list of {start end} less a sorted list of {start end}
  proc subtract {spans cuts} {
    set result {}
    foreach span $spans {
      lassign $span start end
      foreach cut $cuts {
        lassign $cut cut_start cut_end
        if {$cut_end <= $start || $cut_start >= $end} {
          continue
        }
        if {$cut_start > $start} {
          lappend result [list $start $cut_start]
        }
        set start [expr {max($start, $cut_end)}]
        if {$start >= $end} {
          break
        }
      }
      if {$start < $end} {
        lappend result [list $start $end]
      }
    }
    return $result
  }

  # a box cuts the rows whose band it overlaps, on a lattice of one row height
  proc add_cut {cuts_name levels box} {
    upvar $cuts_name cuts
    lassign $levels base height by_level
    lassign $box x1 y1 x2 y2
    set first [expr {int(floor(double($y1 - $base) / $height))}]
    set last [expr {int(ceil(double($y2 - $base) / $height)) - 1}]
    for {set level $first} {$level <= $last} {incr level} {
      if {[dict exists $by_level $level]} {
        foreach index [dict get $by_level $level] {
          dict lappend cuts $index [list $x1 $x2]
        }
      }
    }
  }

  proc inst_box {inst} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {$halo ne "NULL"} {
      set x1 [expr {$x1 - [$halo xMin]}]
      set y1 [expr {$y1 - [$halo yMin]}]
      set x2 [expr {$x2 + [$halo xMax]}]
      set y2 [expr {$y2 + [$halo yMax]}]
    }
    list $x1 $y1 $x2 $y2
  }

  # the free stretch of a row nearest the target for a cell of this width, on the site grid
  proc nearest_in_row {row spans width target_x} {
    lassign $row y1 y2 x0 site
    set best {}
    foreach span $spans {
      lassign $span start end
      if {$end - $start < $width} {
        continue
      }
      set x [expr {$x0 + round(($target_x - $width / 2.0 - $x0) / double($site)) * $site}]
      set x [expr {min(max($x, $start), $end - $width)}]
      set off [expr {abs($x + $width / 2.0 - $target_x)}]
      if {![llength $best] || $off < [lindex $best 0]} {
        set best [list $off $x]
      }
    }
    return $best
  }

  proc place {} {
    variable cells
    variable tie_cell
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    if {[info exists ::env(SPARE_CELLS)] && [string trim $::env(SPARE_CELLS)] ne ""} {
      set cells $::env(SPARE_CELLS)
    }
    if {[info exists ::env(SPARE_TIE_CELL)] && $::env(SPARE_TIE_CELL) ne ""} {
      set tie_cell $::env(SPARE_TIE_CELL)
    }
    set clock_port [expr {[info exists ::env(SPARE_CLOCK_PORT)] ? $::env(SPARE_CLOCK_PORT) : "clk"}]
    set clock_bterm [$block findBTerm $clock_port]
    if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
      error "spare cells: no net on the clock port $clock_port"
    }
    set clock_net [$clock_bterm getNet]
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]]} {
        error "spare cells: the design already holds [$inst getName]"
      }
    }

    # the group, tie cell first and then the widest
    set tie_master [$db findMaster $tie_cell]
    if {$tie_master eq "NULL"} {
      error "spare cells: no cell $tie_cell"
    }
    set members {}
    foreach {kind name count} $cells {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "spare cells: no cell $name"
      }
      for {set n 0} {$n < $count} {incr n} {
        lappend members [list [$master getWidth] $kind$n $master]
      }
    }
    set members [linsert [lsort -integer -decreasing -index 0 [lsort -index 1 $members]] 0 \
      [list [$tie_master getWidth] tie $tie_master]]
    set tie_pin ""
    foreach mterm [$tie_master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        set tie_pin [$mterm getName]
      }
    }

    # rows, lowest first: {y1 y2 x0 site x1 x2 orientation}
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      lappend rows [list [$box yMin] [$box yMax] [lindex [$row getOrigin] 0] [$row getSpacing] \
        [$box xMin] [$box xMax] [$row getOrient]]
    }
    set rows [lsort -integer -index 0 $rows]
    set base [lindex $rows 0 0]
    set height [expr {[lindex $rows 0 1] - $base}]
    set by_level {}
    set index 0
    foreach row $rows {
      if {([lindex $row 0] - $base) % $height} {
        error "spare cells: rows off the lattice of [expr {$height / double($dbu)}] um"
      }
      dict lappend by_level [expr {([lindex $row 0] - $base) / $height}] $index
      incr index
    }
    set levels [list $base $height $by_level]

    # cell area (rows less macros with their halos and blockages) and free rows (less every cell)
    set area_cuts {}
    set free_cuts {}
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      set box [inst_box $inst]
      if {[[$inst getMaster] isBlock]} {
        add_cut area_cuts $levels $box
      }
      add_cut free_cuts $levels $box
    }
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      add_cut area_cuts $levels $box
      add_cut free_cuts $levels $box
    }
    set area {}
    set free {}
    set index 0
    foreach row $rows {
      lassign $row y1 y2 x0 site x1 x2
      set spans [list [list $x1 $x2]]
      set cuts [expr {[dict exists $area_cuts $index] ? [dict get $area_cuts $index] : {}}]
      lappend area [subtract $spans [lsort -integer -index 0 $cuts]]
      set cuts [expr {[dict exists $free_cuts $index] ? [dict get $free_cuts $index] : {}}]
      set spans [subtract $spans [lsort -integer -index 0 $cuts]]
      # free stretches start and end on the row's sites
      set aligned {}
      foreach span $spans {
        lassign $span start end
        set start [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
        set end [expr {$x0 + (($end - $x0) / $site) * $site}]
        if {$end > $start} {
          lappend aligned [list $start $end]
        }
      }
      lappend free $aligned
      incr index
    }

    # tiles and the centre of the cell area in each
    set core [$block getCoreArea]
    if {[info exists ::env(SPARE_BOX)] && [string trim $::env(SPARE_BOX)] ne ""} {
      lassign [lmap value $::env(SPARE_BOX) {expr {round($value * $dbu)}}] box_x1 box_y1 box_x2 box_y2
    } else {
      lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] box_x1 box_y1 box_x2 box_y2
    }
    lassign $::env(SPARE_GRID) columns tile_rows
    set tile_w [expr {double($box_x2 - $box_x1) / $columns}]
    set tile_h [expr {double($box_y2 - $box_y1) / $tile_rows}]
    set tiles {}
    set largest 0
    for {set j 0} {$j < $tile_rows} {incr j} {
      set ty1 [expr {$box_y1 + $j * $tile_h}]
      set ty2 [expr {$ty1 + $tile_h}]
      for {set i 0} {$i < $columns} {incr i} {
        set tx1 [expr {$box_x1 + $i * $tile_w}]
        set tx2 [expr {$tx1 + $tile_w}]
        set sum 0.0
        set sum_x 0.0
        set sum_y 0.0
        set index 0
        foreach row $rows {
          lassign $row y1 y2
          set y [expr {($y1 + $y2) / 2.0}]
          if {$y >= $ty1 && $y < $ty2} {
            foreach span [lindex $area $index] {
              lassign $span start end
              set start [expr {max($start, $tx1)}]
              set end [expr {min($end, $tx2)}]
              if {$end > $start} {
                set length [expr {($end - $start) * double($y2 - $y1)}]
                set sum [expr {$sum + $length}]
                set sum_x [expr {$sum_x + $length * ($start + $end) / 2.0}]
                set sum_y [expr {$sum_y + $length * $y}]
              }
            }
          }
          incr index
        }
        set largest [expr {max($largest, $sum)}]
        if {$sum > 0} {
          lappend tiles [list $i $j $sum [expr {$sum_x / $sum}] [expr {$sum_y / $sum}]]
        }
      }
    }

    # A tile with less than a quarter of the fullest tile's cell area gets no group, because its
    # few rows lie beside a neighbour's group, which serves them.
    set group 0
    set skipped 0
    foreach tile $tiles {
      lassign $tile i j sum target_x target_y
      if {$sum < $largest / 4.0} {
        incr skipped
        continue
      }

      set tie_net [odb::dbNet_create $block spare_${group}_tie]
      set placed {}
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        lassign $member width kind master

        # nearest free sites, row by row outwards from the target
        set order {}
        set index 0
        foreach row $rows {
          lassign $row y1 y2
          lappend order [list [expr {abs(($y1 + $y2) / 2.0 - $target_y)}] $index]
          incr index
        }
        set best {}
        foreach entry [lsort -real -index 0 $order] {
          lassign $entry dy index
          if {[llength $best] && $dy >= [lindex $best 0]} {
            break
          }
          set found [nearest_in_row [lindex $rows $index] [lindex $free $index] $width $target_x]
          if {![llength $found]} {
            continue
          }
          set distance [expr {hypot([lindex $found 0], $dy)}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $index [lindex $found 1]]
          }
        }
        if {![llength $best]} {
          error "spare cells: no room for [$master getName] of group $group"
        }
        lassign $best distance index x
        set row [lindex $rows $index]
        lset free $index [subtract [lindex $free $index] [list [list $x [expr {$x + $width}]]]]

        set name [expr {$kind eq "tie" ? "spare_tie_$group" : "spare_${group}_$kind"}]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [lindex $row 6]
        $inst setLocation $x [lindex $row 0]
        $inst setPlacementStatus FIRM
        if {$kind eq "tie"} {
          [$inst findITerm $tie_pin] connect $tie_net
        } else {
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
              $iterm connect $tie_net
            } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
              $iterm connect $clock_net
            }
          }
        }
        lappend placed $inst
        set sum_x [expr {$sum_x + $x + $width / 2.0}]
        set sum_y [expr {$sum_y + ([lindex $row 0] + [lindex $row 1]) / 2.0}]
      }

      # kept from every repair once wired
      foreach inst $placed {
        $inst setDoNotTouch 1
      }
      $tie_net setDoNotTouch 1
      set count [llength $placed]
      puts [format "spare cells: group %d, %d cells at (%.2f %.2f), tile %d %d" $group $count \
        [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $i $j]
      incr group
    }
    puts "spare cells: $group groups of [llength $members] cells, [expr {$group * [llength $members]}] in all,\
 over $columns x $tile_rows tiles, $skipped with too little cell area"
  }
}

garut_spares::place

# the new cells join the supply nets
global_connect
