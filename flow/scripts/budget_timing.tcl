set view $::env(GARUT_VIEW)
set lane garut_row_lane

foreach lib $::env(GARUT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(GARUT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(GARUT_DESIGN)

# the port budgets as the partition's SDC sets them, port by port
set budgets [dict create]
proc record_delay {direction arguments} {
  set clock ""
  set reference ""
  set sides {max min}
  set index 0
  while {$index < [llength $arguments] - 2} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { set clock [lindex $arguments [incr index]] }
      -reference_pin { set reference [get_full_name [lindex $arguments [incr index]]] }
      -max { set sides max }
      -min { set sides min }
    }
    incr index
  }
  set delay [lindex $arguments end-1]
  foreach object [lindex $arguments end] {
    set name [get_full_name $object]
    foreach side $sides {
      dict set ::budgets $name $side $delay
    }
    dict set ::budgets $name direction $direction
    dict set ::budgets $name clock [get_full_name [get_clocks $clock]]
    dict set ::budgets $name reference $reference
  }
}
if {$view eq "inside"} {
  rename set_input_delay budget_set_input_delay
  rename set_output_delay budget_set_output_delay
  proc set_input_delay {args} {
    record_delay input $args
    uplevel 1 [list budget_set_input_delay {*}$args]
  }
  proc set_output_delay {args} {
    record_delay output $args
    uplevel 1 [list budget_set_output_delay {*}$args]
  }
}

set ::clock_tree_built 1
read_sdc $::env(GARUT_SDC)
set_propagated_clock [all_clocks]

# flat, the row buffers inside the partitions get the partition's derate for a typical view
if {$view eq "flat"} {
  set row_buffers [get_lib_cells */fakeram7_64x256]
  set_timing_derate -early 0.90 -cell_delay $row_buffers
  set_timing_derate -late 1.10 -cell_delay $row_buffers
}

read_spef $::env(GARUT_SPEF)
set lanes [get_cells -quiet -filter "ref_name == $lane" u_lane*]
if {$view eq "flat"} {
  foreach instance $lanes {
    read_spef -path [get_full_name $instance] $::env(GARUT_LANE_SPEF)
  }
}
if {$view ne "inside" && [llength $lanes] != 4} {
  error "budgets: the top has [llength $lanes] partitions, not 4"
}

proc value {number} {
  if {![string is double -strict $number] || abs($number) > 1e20} {
    return none
  }
  return [format %.1f $number]
}

proc finite {numbers} {
  lmap number $numbers {
    if {[value $number] eq "none"} continue
    set number
  }
}

# worst of the rise and fall figures of a pin, or none
proc worst {pin property side} {
  set numbers [finite [list [get_property $pin ${property}_rise] [get_property $pin ${property}_fall]]]
  if {![llength $numbers]} {
    return none
  }
  return [value [tcl::mathfunc::$side {*}$numbers]]
}

set file [open $::env(GARUT_TABLE) w]
puts $file "# view $view, corner $::env(GARUT_CORNER), mode $::env(SIGNOFF_MODE)"
switch $view {
  inside {
    # slack of the partition's own paths from and to each port against its budget
    set references {}
    foreach clock [all_clocks] {
      puts $file "clock\t[get_full_name $clock]\t[value [get_property $clock period]]"
    }
    foreach port [concat [all_inputs] [all_outputs]] {
      set name [get_full_name $port]
      if {![dict exists $budgets $name]} {
        puts $file "port\t$name\t[get_property $port direction]\tnone\tnone\tnone\tnone\tnone"
        continue
      }
      set budget [dict get $budgets $name]
      lappend references [dict get $budget reference]
      puts $file [join [list port $name [dict get $budget direction] [dict get $budget clock] \
        [dict get $budget max] [dict get $budget min] [value [get_property $port slack_max]] \
        [value [get_property $port slack_min]]] "\t"]
    }
    set references [lsort -unique $references]
    if {[llength $references] != 1 || [lindex $references 0] eq ""} {
      error "budgets: the budgets count from [llength $references] reference pins, not one"
    }
    set reference [get_pins [lindex $references 0]]
    puts $file [join [list reference [get_full_name $reference] [value [get_property $reference arrival_max_rise]] \
      [value [get_property $reference arrival_min_rise]]] "\t"]
  }
  outside {
    # with the partitions as their timing views; the partition's own checks hold the clock
    # uncertainty, so the top's side is timed without it
    set_clock_uncertainty 0 [all_clocks]
    foreach instance $lanes {
      set name [get_full_name $instance]
      set clock [get_pins $name/clk]
      puts $file [join [list clock_pin $name [value [get_property $clock arrival_max_rise]] \
        [value [get_property $clock arrival_min_rise]]] "\t"]
      foreach pin [get_pins -of_objects $instance] {
        if {[get_full_name $pin] eq "$name/clk"} {
          continue
        }
        set required_max [finite [lmap edge {rise fall} {
          expr {[value [get_property $pin slack_max_$edge]] eq "none" ? "INF"
                : [get_property $pin slack_max_$edge] + [get_property $pin arrival_max_$edge]}
        }]]
        set required_min [finite [lmap edge {rise fall} {
          expr {[value [get_property $pin slack_min_$edge]] eq "none" ? "INF"
                : [get_property $pin arrival_min_$edge] - [get_property $pin slack_min_$edge]}
        }]]
        puts $file [join [list pin [get_full_name $pin] [get_property $pin direction] \
          [worst $pin arrival_max max] [worst $pin arrival_min min] \
          [expr {[llength $required_max] ? [value [tcl::mathfunc::min {*}$required_max]] : "none"}] \
          [expr {[llength $required_min] ? [value [tcl::mathfunc::max {*}$required_min]] : "none"}]] "\t"]
      }
    }
  }
  flat {
    # the clock at the partition's reference register, and the worst path through each pin
    set reference ""
    set source [open $::env(GARUT_INSIDE)]
    foreach line [split [read $source] "\n"] {
      set fields [split $line "\t"]
      if {[lindex $fields 0] eq "reference"} {
        set reference [lindex $fields 1]
      }
    }
    close $source
    if {$reference eq ""} {
      error "budgets: $::env(GARUT_INSIDE) names no reference pin"
    }
    foreach instance $lanes {
      set name [get_full_name $instance]
      set pin [get_pins $name/$reference]
      puts $file [join [list reference $name [value [get_property $pin arrival_max_rise]] \
        [value [get_property $pin arrival_min_rise]]] "\t"]
      foreach pin [get_pins -of_objects $instance] {
        if {[get_full_name $pin] eq "$name/clk"} {
          continue
        }
        set slacks {}
        foreach side {max min} {
          set worst none
          foreach path [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {[value $slack] ne "none" && ($worst eq "none" || $slack < $worst)} {
              set worst $slack
            }
          }
          lappend slacks [value $worst]
        }
        puts $file [join [list pin [get_full_name $pin] [get_property $pin direction] {*}$slacks] "\t"]
      }
    }
  }
}
puts $file "end"
close $file
puts "budgets: $view, corner $::env(GARUT_CORNER), worst setup [value [sta::worst_slack -max]] ps,\
  worst hold [value [sta::worst_slack -min]] ps"
