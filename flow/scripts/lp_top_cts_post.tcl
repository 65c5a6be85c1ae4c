garut_memory_gates::attach
source [file join [file dirname [info script]] top_cts_post.tcl]
