set out $::env(GARUT_OUT)
file mkdir $out

foreach lib $::env(GARUT_LIBS) {
  read_liberty $lib
}

# the top with the partitions as their views, or both levels flat from their netlists
if {[info exists ::env(GARUT_ODB)]} {
  read_db $::env(GARUT_ODB)
  write_def $out/garut_ecc.def
  # a database that is only placed has no guides, and an empty file would read as no crossings
  write_guides $out/garut_ecc.guide
  if {[file size $out/garut_ecc.guide] == 0} {
    file delete $out/garut_ecc.guide
  }
  set view database
} else {
  foreach netlist $::env(GARUT_NETLISTS) {
    read_verilog $netlist
  }
  link_design garut_ecc
  set view flat
}

# once the tree is built, the constraints count port budgets from the mean arrival
set clocks ideal
if {[info exists ::env(GARUT_CLOCKS)] && $::env(GARUT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
  set clocks propagated
}
read_sdc $::env(GARUT_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# flat, the row buffers inside the partitions get the partition's derate for a typical view
if {$view eq "flat"} {
  set row_buffers [get_lib_cells */fakeram7_64x256]
  set_timing_derate -early 0.90 -cell_delay $row_buffers
  set_timing_derate -late 1.10 -cell_delay $row_buffers
}

# parasitics
set parasitics estimated
if {[info exists ::env(GARUT_SPEF)]} {
  read_spef $::env(GARUT_SPEF)
  set parasitics extracted
  if {[info exists ::env(GARUT_LANE_SPEF)]} {
    set lanes [get_cells -filter "ref_name == garut_row_lane" u_lane*]
    foreach lane $lanes {
      read_spef -path [get_full_name $lane] $::env(GARUT_LANE_SPEF)
    }
    set parasitics "extracted at both levels ([llength $lanes] partitions)"
  }
} elseif {$view eq "database" && [info exists ::env(GARUT_RCX_RULES)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(GARUT_RCX_RULES) -for_timing
  set parasitics extracted
} elseif {$view eq "database"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  set parasitics none
}

proc value {number} {
  if {$number eq "" || abs($number) > 1e20} {
    return none
  }
  return [format %.1f $number]
}

# slack at every pin of the top's own instances and at its ports
set file [open $out/pins.tsv w]
puts $file "# view $view, clocks $clocks, parasitics $parasitics"
puts $file "pin\tsetup_slack_ps\thold_slack_ps"
foreach pin [get_pins *] {
  puts $file "[get_full_name $pin]\t[value [get_property $pin slack_max]]\t[value [get_property $pin slack_min]]"
}
foreach port [get_ports *] {
  puts $file "[get_full_name $port]\t[value [get_property $port slack_max]]\t[value [get_property $port slack_min]]"
}
close $file

# registers on port paths: those that a top port or a partition pin reaches through logic alone
set lanes [get_cells -filter "ref_name == garut_row_lane" u_lane*]
set functional_inputs [get_ports [all_inputs -no_clocks] -filter "name !~ scan*"]
set functional_outputs [get_ports [all_outputs] -filter "name !~ scan*"]
set lane_inputs [get_pins -of_objects $lanes -filter "direction == input && name !~ scan* && name != clk"]
set lane_outputs [get_pins -of_objects $lanes -filter "direction == output && name !~ scan*"]

array set registers {}
foreach cell [concat \
    [get_fanout -from $functional_inputs -endpoints_only -only_cells] \
    [get_fanin -to $functional_outputs -startpoints_only -only_cells] \
    [get_fanout -from $lane_outputs -endpoints_only -only_cells] \
    [get_fanin -to $lane_inputs -startpoints_only -only_cells]] {
  if {[get_full_name $cell] ne ""} {
    set registers([get_full_name $cell]) $cell
  }
}
if {$view eq "flat"} {
  foreach cell [concat \
      [get_fanout -from $lane_inputs -endpoints_only -only_cells] \
      [get_fanin -to $lane_outputs -startpoints_only -only_cells]] {
    if {[get_full_name $cell] ne ""} {
      set registers([get_full_name $cell]) $cell
    }
  }
}

set file [open $out/clock.tsv w]
puts $file "# view $view, clocks $clocks, parasitics $parasitics"
puts $file "register\tlevel\tclock_pin\tclock\tarrival_max_ps\tarrival_min_ps"
foreach name [lsort [array names registers]] {
  set cell $registers($name)
  set level top
  if {[get_property $cell ref_name] eq "garut_row_lane" || [string match u_lane*/* $name]} {
    set level partition
  }
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
    set domains [get_property $pin clocks]
    if {$domains eq ""} {
      continue
    }
    set clock [get_full_name [lindex $domains 0]]
    set late [value [get_property $pin arrival_max_rise]]
    set early [value [get_property $pin arrival_min_rise]]
    puts $file "$name\t$level\t[get_full_name $pin]\t$clock\t$late\t$early"
  }
}
close $file

puts "bus report: $view, clocks $clocks, parasitics $parasitics, [array size registers] registers on port paths"
set setup [value [sta::worst_slack -max]]
set hold [value [sta::worst_slack -min]]
puts "bus report: worst setup slack $setup ps, worst hold slack $hold ps"
