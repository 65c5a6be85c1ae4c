set corner $::env(GARUT_CORNER)
set views $::env(GARUT_VIEWS)
set work $::env(GARUT_WORK)
set name $::env(GARUT_BLOCK)

foreach lib $::env(GARUT_LIBS) {
  read_liberty $lib
}
read_db $::env(GARUT_ODB)

# write_timing_model would count the clock port's driving cell into every arc
set source [open $::env(GARUT_SDC)]
set model_sdc [open $work/${name}_model_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $model_sdc $line
  }
}
close $source
close $model_sdc

set ::clock_tree_built 1
read_sdc $work/${name}_model_$corner.sdc
set_propagated_clock [all_clocks]

# parasitics: those of GARUT_SPEF where that file exists, else extracted here
set spef $work/${name}_$corner.spef
if {[info exists ::env(GARUT_SPEF)] && [file exists $::env(GARUT_SPEF)]} {
  set spef $::env(GARUT_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef
write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib

source [file join [file dirname [info script]] port_insertion.tcl]
write_port_insertion $views/${name}_$corner.insertion

# the abstract and its pin order come with the slow corner's model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef

  # pins in their order along each edge, counter-clockwise from the south-west corner
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMin] == [$die yMin]} {
          lappend pins [list 0 $x south $bterm $box]
        } elseif {[$box xMax] == [$die xMax]} {
          lappend pins [list 1 $y east $bterm $box]
        } elseif {[$box yMax] == [$die yMax]} {
          lappend pins [list 2 [expr {-$x}] north $bterm $box]
        } elseif {[$box xMin] == [$die xMin]} {
          lappend pins [list 3 [expr {-$y}] west $bterm $box]
        } else {
          error "views: pin [$bterm getName] does not touch the die's edge"
        }
      }
    }
  }
  set order [open $views/$name.pins w]
  puts $order "# edge, place along it, pin, direction, layer, x and y in um"
  set index 0
  set last ""
  foreach pin [lsort -command {apply {{a b} {
    if {[lindex $a 0] != [lindex $b 0]} {
      return [expr {[lindex $a 0] - [lindex $b 0]}]
    }
    expr {[lindex $a 1] - [lindex $b 1]}
  }}} $pins] {
    lassign $pin edge position side bterm box
    if {$side ne $last} {
      set index 0
      set last $side
    }
    puts $order [format "%s %d %s %s %s %.3f %.3f" $side $index [$bterm getName] [string tolower [$bterm getIoType]] \
      [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    incr index
  }
  close $order
}
