garut_macro_clocks::attach
detailed_placement

# the port budgets count from the registers' mean clock arrival once the tree stands, so the
# constraints are read again before timing repair
set ::clock_tree_built 1

# From here on scan_en is held at 0, as sign-off's functional mode holds it, so that timing
# repair does not build a tree for its 650 ps input budget. Until the tree it stays free, so
# that repair of the placed design buffers its net to every scan flop for slew.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(GARUT_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
