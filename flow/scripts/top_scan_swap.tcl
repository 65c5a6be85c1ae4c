source $::env(GARUT_ROOT)/flow/scripts/scan_swap.tcl

# The pass-through stages carry the write-data bus of another unit in every mode, shift
# included, so they keep their plain flops and join no chain. So does the core reset
# register: rst_n then holds the partitions and every register behind it in reset while the
# chains shift, and a shift never releases them with shifted state.
set block [ord::get_db_block]
set db [ord::get_db]
set kept 0
foreach inst [$block getInsts] {
  if { ![string match u_pass_through.* [$inst getName]] && ![string match {u_core_reset.core_reset_n*} [$inst getName]] } {
    continue
  }
  if { ![regexp {^SDFH(x[0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour] } {
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create $block [$db findMaster DFFHQN${drive}_ASAP7_75t_$flavour] $name]
  [$plain findITerm CLK] connect $clock
  [$plain findITerm D] connect $data
  if { $output ne "NULL" } {
    [$plain findITerm QN] connect $output
  }
  $plain setOrient $orientation
  $plain setLocation {*}$location
  $plain setPlacementStatus $status
  incr kept
}
puts "scan: $kept pass-through and core reset flops kept out of the chains"
