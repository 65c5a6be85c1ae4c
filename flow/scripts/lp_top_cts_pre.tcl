# every memory clock pin of the revision stands behind its own gate, which the gate hooks take off
# the tree and join after it, so no pin is left for the release's memory hook
source [file join [file dirname [info script]] memory_gates.tcl]
garut_memory_gates::detach
set ::memory_clock_pins {}
