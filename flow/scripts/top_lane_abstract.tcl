set corner $::env(GARUT_CORNER)
set views $::env(GARUT_VIEWS)

foreach lib $::env(GARUT_LIBS) {
  read_liberty $lib
}
read_db $::env(GARUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# the model would count the driving cell of the clock port into every arc
set source [open $::env(GARUT_SDC)]
set model_sdc [open $views/model_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match "set_driving_cell *" $line] } {
    puts $model_sdc $line
  }
}
close $source
close $model_sdc
read_sdc $views/model_$corner.sdc

# with a tree built, the model carries its insertion delay and its root's pin load
if { [llength [get_nets -quiet clknet_*]] } {
  set_propagated_clock [all_clocks]
}

estimate_parasitics -placement
write_timing_model -library_name garut_row_lane_$corner $views/garut_row_lane_$corner.lib
source [file join [file dirname [info script]] port_insertion.tcl]
write_port_insertion $views/garut_row_lane_$corner.insertion

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/garut_row_lane.lef
}
