==========================
1.1 GHz grade (runs 17-21)
==========================

The grade is release 1.1's function (release 1.0's RTL with ECO 1's patch) synthesized and laid
out again with clk at 909 ps, in build/g1100, by the release's own targets with CLK_PERIOD=909
(``make grade-lane grade-views grade-top``). Its configurations, garut_row_lane-g1100 and
garut_ecc-g1100, include the locked limits of their level, add the goal period_ns at most
0.9091 and hold the [frozen] ports, pins, pin order and outline of release 1.1's final DEFs.
The layout stages run on 8 threads, as the release's do, and give the same DEF at every run.

Run 17: the partition
=====================

Synthesis at 909 ps with every flavour, the release's outline, pins, macro places and grid, and
the port budgets set per group in the partition's SDC (630 to 640 ps to the top for row_in,
row_out, report, partial and merged, 580 to 600 ps for the rest). The flow read +24.0 ps of
setup at SS and +11.0 ps of hold at FF on its own extraction. The first sign-off passed every
check but record, and a second full run with ``--record`` wrote the figures:

::

    SIGNOFF PASS garut_row_lane-g1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: synth_cells=27206 die_area_um2=17762 power_mw=51.252 period_ns=0.909
             setup_slack_ns=0.019713 hold_slack_ns=0.012289

The frozen check compares ports, pins, pin order and outline with release 1.1's partition and
passes. Static drop is 0.44% (limit 0.5%), SLVT 2.2% of the cells.

Runs 18 to 21: the top
======================

Each layout was judged from sign-off's timing (``--only slack,electrical``) and flat timing of
both levels before the next was tried. The path of review finding S1 runs from m_axis_tready,
whose input delay of 500 ps leaves 379 ps of the 909 ps cycle.

===  ================================================  ==============================  ================  ==========  ========
Run  Layout                                            Worst path at the top           Top setup / hold  Flat setup  Kept
===  ================================================  ==============================  ================  ==========  ========
16   release 1.1 at 1,000 ps                           tready to an egress clock gate  +81.6 / +10.5     +45.6       released
18   synthesis and every stage at 909 ps               tready to FRAME_FLIPS's gate    +17.7 / +9.9      +3.1        no
19   data enables for the 190 registers loaded from    tready to m_axis_tdata[8]       +24.0 / +10.8     -10.2       no
     tready, no clock gates on them
20   run 18 with FRAME_FLIPS's registers and gates in  tready to running_max[2]        +19.6 / +9.3      +2.7        no
     the strip east of the check-state memories
21   run 20 with the pass_out drivers spread           scan_in[7] to its head flop        +19.5 / +9.4      +2.5        yes
===  ================================================  ==============================  ================  ==========  ========

Run 18 synthesized FRAME_FLIPS's registers behind clock gates whose enable comes from tready.
The gate's clock arrives about 160 ps before the reference register of the input delay, and its
setup is 72 ps, so the data part of the path (131 ps from the pin) was not the cause. Run 19
took the gates away from every register loaded from tready (synthesis's ``-except`` list): the
top gained 6 ps, but the enable then drives 190 multiplexers through three levels of buffers,
and flat timing failed at 40 endpoints (-10.2 ps). It was dropped. In run 18 FRAME_FLIPS's
registers sat 267 um west of the pin. Run 20 placed them and their 4 gates in the strip east
of the check-state memories, beside m_axis_tready (flow/scripts/top_place_groups.tcl): the gates
went from +3.1 to +26.3 ps flat, and the worst tready path became the D input of
running_max[2] (+4.2 ps flat in run 21), which carries hold delay cells that the top's own view
needs. In run 21 the tready path reads +21.5 ps in the top's sign-off, whose worst setup path
is now scan_in[7] into its head flop (+19.5 ps). The plan's fourth means, an RTL patch, was not
needed.

Run 20's full sign-off failed on static drop, VSS 2.56% at (182.1, 104.2): the 264 drivers of
pass_out stood in the lowest spine rows of the pass-through corridor, where the grid has no M7
straps (36 at one row height). Run 21 spreads them over a box of the spine 59 um wide and 19 um
tall before the last legalization (flow/scripts/top_grt_spread.tcl), in the order of their
pins, each to the next of 8 heights. Timing moved by less than 1 ps.

The same run showed equivalence failing on u_lane0's 8 scan_in pins, which now carry the head
flops' outputs where the RTL has the ports (review finding S2). Sign-off's [[inserted]] entry
holds those pins at 0, since the partition reads them only with scan_en at 1, and its own
equivalence with scan_en at 0 shows its outputs free of them.

Own checks of run 21
====================

::

    SS func setup: worst +2.5 ps (scan_in[7] to its head flop u_egress.row_read_valid[0])
    FF func hold: worst +9.4 ps (u_row_flags.flag_data[5]/SI)
    reg_clk: setup +158.7 ps, hold +11.7 ps
    check_targets: 9 of 9 targets pass (SLVT 2.2% / 9.7%, skew 31.0 ps against 45.45 ps)
    four-state runs: 12 passed, 0 failed
    scan entry: 8 chains, 1 flop each, first flop 8.2 to 35.2 um from its pin
    loop 6 cycles, pass-through 2 cycles

The flat setup slack is thin on three paths: scan_in to the head flops (+2.5 ps), whose delay is
all hold delay cells, tready to FRAME_FLIPS.running_max (+4.2 ps) and s_axis into
u_ingress.ready (+5.8 ps). Flat timing reads the input budgets from the mean clock arrival of
both levels, which the partitions' 27,000 registers set 14 ps after the top's own mean.

What failed or went unchecked
=============================

- Run 19 failed flat timing and run 20 failed the static drop; both are kept here as records.
- The partition's first sign-off failed only its record check; the figures come from a second
  full run with ``--record``.
