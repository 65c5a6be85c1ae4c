garut_memory_gates::attach
source $::env(GARUT_ROOT)/flow/garut_row_lane/post_cts.tcl
