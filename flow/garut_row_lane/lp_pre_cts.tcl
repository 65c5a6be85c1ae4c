source $::env(GARUT_ROOT)/flow/garut_row_lane/pre_cts.tcl
source $::env(GARUT_ROOT)/flow/scripts/memory_gates.tcl
garut_memory_gates::detach
