# Repair on the global routes' parasitics runs here rather than in the flow's own step, so
# that hold repair may use the delay cells that the flow bars again before its repair.
unset_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
estimate_parasitics -global_routing

# scan_en is held at 0 for timing, which leaves its net out of slew repair; sign-off judges
# slew in every mode, so the case is lifted while the nets are repaired
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper
if {[info exists ::env(TOP_SPREAD_TCL)]} {
  source $::env(TOP_SPREAD_TCL)
}
detailed_placement

# A full route of the repaired netlist, rather than incremental routes of the changed nets,
# leaves no edge over capacity; its report is the one to read.
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing

# Legalizing the hold buffers moves them, and the new routes read hold up to 25 ps worse than
# the repair left it, mostly at the pass-through's inputs. Hold is repaired once more on these
# routes, and the few new cells are routed again.
if { [sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN) } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
