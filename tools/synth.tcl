# gatesyn tools/synth.tcl TOP OUT SDC FILES [BLACKBOXES]
lassign $argv top out sdc files blackboxes

set platform $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads
file mkdir $out

# libraries, slow corner, macros last
set vts {R L SL}
foreach vt $vts {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# cells
# the platform keeps the weak and the fractional drives out for routability
set barred {*x1p*_ASAP7* *xp*_ASAP7*}
# every flop must have a scan twin with the same output: DFFHQx4 and DFFLQx4 have none,
# and flops with asynchronous controls have none at all
lappend barred DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
# scan flops come in after the floorplan, latches are not wanted
lappend barred SDF* DHL* DLL*
# one clock gate size, the one that the constraints and scan insertion know
lappend barred ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
set_dont_use $barred
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# design
read_rtl -top $top -ignore_assertions {*}$files
foreach box $blackboxes {
  read_rtl -blackbox $box
}

# registers pair by name with the RTL for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# registers named by pattern in GARUT_UNGATED keep a data enable
if {[info exists ::env(GARUT_UNGATED)] && [llength $::env(GARUT_UNGATED)]} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -except $::env(GARUT_UNGATED)
} else {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8
}

read_sdc -read_dir /opt/signoff $sdc
synthesize -effort high -stages $out/stages

# results
write_netlist $out/$top.v
write_hints $out/hints
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
