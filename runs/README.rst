====
Runs
====

Each run that decided something has a record beside this table. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, 10% on the single-corner macro views and 30 ps of setup
uncertainty; before the clock tree it is with ideal clocks and placement parasitics, so hold
figures there are not final. Overflow and DRC are empty until a run routes.

.. list-table::
   :header-rows: 1
   :widths: 5 12 12 16 9 9 9 8 6 14

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area
   * - 01
     - c98d888
     - both
     - RTL bench, 12 runs pass
     -
     -
     -
     -
     -
     -
   * - 02
     - c98d888
     - garut_ecc
     - mutants, failed before drawing
     -
     -
     -
     -
     -
     -
   * - 03
     - 554334c
     - garut_ecc
     - mutants pass, 90% and 80%
     -
     -
     -
     -
     -
     -
   * - 04
     - 268e974
     - garut_row_lane
     - placed, chains stitched
     - +21.0
     - 0
     - -0.4
     -
     -
     - 27,205 cells, 8,322 um2 synth.; 174.96 x 101.52 um, 54.0%
   * - 05
     - 268e974
     - garut_ecc
     - placed from the placed partition's abstract
     - -88.2 (scan_out); +18.4 functional
     - -222
     -
     - 16 (trial global route)
     -
     - 13,918 cells synth.; die 363.7 x 257.6 um
   * - 06
     - 268e974
     - both
     - LANES 16 and 64 elaborated, redecode run passes
     -
     -
     -
     -
     -
     -
   * - 07
     - 8ff37f1
     - garut_row_lane
     - clock tree and route, channel widened to 16.2 um
     - +66.9
     - 0
     - +11.2
     - 4 edges, 5 tracks over derated capacity
     - 0
     - 34,145 cells placed, 55.7%
   * - 08
     - 8ff37f1
     - garut_row_lane
     - GDS, views and full sign-off (24 checks pass)
     - +66.5
     - 0
     - +9.8 (FF)
     - as 07
     - 0
     - 5,451 um2 cells, 17,762 um2 die
   * - 09
     - 8ff37f1
     - garut_ecc
     - routed from the routed partition's views, full sign-off
     - +42.9
     - 0
     - +7.4
     -
     - 0
     - 92,687 um2 die, 30,336 cells placed, IR 2.39%
   * - 11
     - 728f384
     - both
     - final layouts; SIGNOFF PASS at both levels, flat timing and targets pass
     - +66.5 / +83.1; flat +48.8
     - 0
     - +9.8 / +10.3; flat +10.3
     - top: 3 gcell edges, 1 track each over the adjusted capacity
     - 0
     - top 30,505 cells placed, IR 2.19%
   * - 12
     - 2712df9
     - both
     - bench: workload at one row in eight decoded again, 32 rows a frame, 977 cycles
     -
     -
     -
     -
     -
     -
   * - 13
     - 2e0f0a6
     - both
     - proofs of the six surviving mutants: five equal, top 99 differs; 14 of 14 as expected
     -
     -
     -
     -
     -
     -
   * - 14
     - 94a6615
     - both
     - release run from a clean clone: SIGNOFF PASS with --release at both levels, every own
       check passes, layouts of run 11 byte for byte
     - +66.5 / +83.1; flat +48.8
     - 0
     - +9.8 / +10.3; flat +10.3
     - top: 3 gcell edges, 1 track each over the adjusted capacity
     - 0
     - 122,617 cells, IR 0.40% / 2.20%, 232.5 mW
   * - 15
     - d1c0642
     - both, ECO
     - full sign-off runs with --record of garut_row_lane, garut_ecc and garut_ecc-eco1, each
       SIGNOFF PASS; ECO 1 on the routed top: 210 cells added, none moved, removed or resized,
       373 nets rerouted
     - +66.5 / +83.1 / +81.6
     - 0
     - +9.8 / +10.3 / +10.5
     - no new overflow; the ECO's routes are incremental
     - 0
     - 122,705 cells with the ECO, IR 2.20%, 232.6 mW
   * - 16
     - e73a40a
     - both, ECO
     - release 1.1 run from a clean clone: SIGNOFF PASS with --release for garut_row_lane,
       garut_ecc and garut_ecc-eco1, every own check of both tops passes, layouts of release
       1.0 and of run 15's ECO byte for byte
     - +66.5 / +83.1 / +81.6; flat +45.6
     - 0
     - +9.8 / +10.3 / +10.5; flat +10.5
     - no new overflow
     - 0
     - 122,705 cells, IR 0.40% / 2.20%, 232.6 mW
   * - 17
     - b6ce102
     - garut_row_lane-g1100
     - 1.1 GHz grade's partition: synthesis and layout at 909 ps, per-group budgets; full
       sign-off SIGNOFF PASS, figures recorded by a second full run
     - +19.7
     - 0
     - +12.3
     - none
     - 0
     - 33,777 cells placed, IR 0.44%, 51.25 mW
   * - 18
     - b6ce102
     - garut_ecc-g1100
     - grade's top, synthesis and every stage at 909 ps; sign-off timing and flat timing
     - +17.7; flat +3.1
     - 0
     - +9.9
     - none
     -
     - tready to FRAME_FLIPS's clock gates
   * - 19
     - e5aca15
     - garut_ecc-g1100
     - grade's top with data enables on the 190 registers loaded from tready; flat timing fails
       (40 endpoints), dropped
     - +24.0; flat -10.2
     - flat -168.6
     - +10.8
     - none
     -
     - 14,131 cells after synthesis
   * - 20
     - 909f848
     - garut_ecc-g1100
     - grade's top with FRAME_FLIPS beside m_axis_tready; equivalence failed on u_lane0's scan_in
       (hold added), static drop VSS 2.56% failed
     - +19.6; flat +2.7
     - 0
     - +9.3
     - none
     -
     - IR 2.56% at the corridor's pass_out drivers
   * - 21
     - c9c9f9a
     - garut_ecc-g1100
     - grade's top with the pass_out drivers spread; full sign-off with --record
     - +19.5; flat +2.5
     - 0
     - +9.4
     - none
     - 0
     - 30,692 cells placed, 122,707 over both levels, IR 1.98%, 250.0 mW
   * - 22
     - 7804f91
     - both, ECO, grade
     - release 1.2 run from a clean clone: SIGNOFF PASS with --release for garut_row_lane,
       garut_ecc, garut_ecc-eco1, garut_row_lane-g1100 and garut_ecc-g1100, every own check of
       the three tops passes, all five layouts byte for byte
     - +66.5 / +81.6; grade +19.7 / +19.5, flat +2.5
     - 0
     - +9.8 / +10.5; grade +12.3 / +9.4
     - none
     - 0
     - grade 122,707 cells, IR 0.44% / 1.98%, 250.0 mW
   * - 23
     - tree before b10e774
     - revision, partition
     - memory clock gates, routed, full sign-off: every check passes but record; 30.28 mW
     - +60.1
     - 0
     - +9.1
     - none
     - 0
     - 34,152 cells, power 30.28 mW (release 1.1 47.71)
   * - 24
     - tree before b10e774
     - revision, partition
     - register clock gates added, routed trial, bench and power only: 29.32 mW
     -
     -
     -
     - none
     -
     - flip-flops 2.28 mW (3.11)
   * - 25
     - 1873a56
     - revision, both
     - both patches and spare cells, routed; partition SIGNOFF PASS with --record, the top's
       checks pass in runs of their own, figures recorded
     - +48.6 / +74.8, flat +44.5
     - 0
     - +11.2 / +10.0, flat +10.0
     - none
     - 0
     - 34,999 / 31,021 cells with 360 / 312 spares, 29.45 / 139.5 mW
   * - 26
     - 1873a56
     - all seven
     - release run from a clean clone: all seven layouts byte for byte, SIGNOFF PASS with
       --release for the three partitions; the four tops stopped in their DRC with no check
       failed; the revision's top then SIGNOFF PASS with --release alone in the clone, and its
       own checks and hand-off pass
     - +48.6 / +74.8, flat +44.5
     - 0
     - +11.2 / +10.0, flat +10.0
     - none
     - 0
     - 29.45 / 139.50 mW, IR 0.26% / 2.14%
   * - 27
     - f261e04
     - all seven
     - release run from a clean clone, cut off with its machine shortly after 07:59 in the
       revision's top's DRC; six configurations had given SIGNOFF PASS (log lost, see run 28's
       record)
     -
     -
     -
     -
     -
     -
   * - 28
     - 7e99d99
     - all seven
     - release 1.3 run from a clean clone: SIGNOFF PASS with --release for all seven
       configurations (six with the lock compared after the run, in runs of their own), every own
       check of the four tops passes, all seven layouts byte for byte
     - +48.6 / +74.8, flat +44.5
     - 0
     - +11.2 / +10.0, flat +10.0
     - none
     - 0
     - 29.45 / 139.50 mW, IR 0.26% / 2.14%
   * - 29
     - 51c9718
     - garut_ecc-eco2
     - ECO 2 on release 1.3's routed top: 27 spares of four groups rewired, no cell added, moved or
       resized, 25 released nets with new pins and 695 moved beside them; SIGNOFF PASS (30
       checks) and every own check of the top passes
     - +75.2, flat +44.5
     - 0
     - +10.0, flat +10.0
     - none
     - 0
     - 139.50 mW, IR 2.14%
   * - 30
     - 05cfbea
     - CI
     - dry run of .ci/run from a clean clone with an empty HOME, four groups on a quarter of the
       cores each, ECO 2's configuration in: 21 of 21 steps pass in 1,059 s (2,266 s before)
     -
     -
     -
     -
     -
     -
   * - 31
     - 28044cd
     - garut_ecc-r14, garut_row_lane-lp
     - release 1.4: ROW_FAILED and the mends of four port faults, the top laid out again against
       release 1.3's partition; from a clean clone with the lock beside it, SIGNOFF PASS with
       --release for both and every own check of release 1.4 passes
     - +73.3, flat +48.2
     - 0
     - +7.7, flat +1.2 (shift)
     - none
     - 0
     - 139.37 mW, IR 2.16%

Records: 01_rtl_bench.rst, 02_mutants_front_end.rst, 03_mutants.rst, 04_lane_place.rst,
05_top_place.rst, 06_lanes.rst, 07_lane_route.rst, 08_lane_signoff.rst, garut_ecc_signoff.rst
(run 09), 10_own_checks.rst (the own checks on the layouts of runs 08 and 09) and
11_final_signoff.rst with 11_signoff_verdicts.txt, 12_redecode_load.rst, 13_mutant_proofs.rst,
14_release.rst with 14_release_verdicts.txt, 15_eco1.rst, 16_release_1_1.rst with
16_release_1_1_verdicts.txt, 17_grade.rst (runs 17 to 21), 22_release_1_2.rst with
22_release_1_2_verdicts.txt, 23_low_power.rst (runs 23 to 25), 26_release_1_3.rst with
26_release_1_3_verdicts.txt, 28_release_1_3.rst (runs 27 and 28) with
28_release_1_3_verdicts.txt, 29_eco2.rst with 29_eco2_verdicts.txt, 30_ci_time.rst, and
31_release_1_4.rst with 31_release_1_4_verdicts.txt. Where two levels share a row, the
partition's figure comes first.
