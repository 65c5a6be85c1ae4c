=====================================
Low-power revision (runs 23 to 25)
=====================================

The revision is release 1.1's function (release 1.0's RTL with ECO 1's patch) and bench, laid
out again at 1.0 GHz in release 1.1's outline, macro places, pins, pin order, grid and layers,
with less power on the same workload and spare cells in the base layers. It builds in build/lp
from the release's own targets with GARUT_REVISION=lp (``make lp-lane lp-views lp-top``), and
its configurations garut_row_lane-lp and garut_ecc-lp include the locked limits of their level,
add the goal power_mw (31.0 and 151.2 mW, 65% of release 1.1) and hold the [frozen] ports,
pins, pin order and outline of release 1.1's final DEFs. Each means was judged by sign-off's
power on a routed layout before the next was tried; the breakdowns below come from
``scripts/power_breakdown.py`` on each run's per-instance power table and final DEF.

Where the power went
====================

Sign-off's power reports of release 1.1 (run 22's runs of its layouts, workload at TT):

=====================================  =========  ========  ==========  =========
Part                                   Partition  cells     Top's own   cells
=====================================  =========  ========  ==========  =========
Macros by their Liberty views          27.76 mW   6         22.18 mW    5
Macros as the requirements assume      12.00 mW   6         10.51 mW    5
Flip-flops                             3.13 mW    6,760     3.42 mW     4,933
Clock tree buffers and inverters       2.44 mW    868       2.40 mW     653
Register clock gates                   0.28 mW    654       0.17 mW     362
Other buffers and inverters            0.85 mW    9,505     2.90 mW     19,427
Logic                                  1.27 mW    16,358    0.17 mW     5,340
Total                                  47.71 mW             41.76 mW,
                                                            232.60 mW with four partitions
=====================================  =========  ========  ==========  =========

The macros' Liberty power sits on their clock pins (1.345 pJ an edge on each of a register
file's rclk and wclk), so every clock edge of a memory costs the same, accessed or not.

Run 23: memory clock gates
==========================

lp/memory_clock_gates.patch gives each macro clock pin its own garut_clock_gate, enabled by that
port's access (ce_in, ren_in, wen_in) and forced on by scan_en: ten gates in the partition,
eight at the top. The clock-tree hooks of both levels (flow/scripts/memory_gates.tcl) take each
gate's clock pin off the clock before the tree is built. After it, the gate stands beside its
memory's clock pins, clocked from a net of the register tree among the inputs of the four
nearest leaf drivers and the nets one level above them, and drives the pin through a buffer of
its own; of those nets and four buffer sizes, the pair whose memory edge lands nearest the
registers' mean arrival is kept. Every gate took a net of the tree's upper levels, none a leaf
net (clknet_2_* in the partition, clknet_6_* and clknet_7_* at the top). The partition signed off with every check
but record (30.28 mW, setup +60.1 ps, hold +9.1 ps):

::

    figures: power_mw=30.276 period_ns=1 setup_slack_ns=0.060117 hold_slack_ns=0.009093
    SIGNOFF FAIL garut_row_lane-lp (not signed off): 29 passed; failed: record

The memories' Liberty power fell from 27.76 to 10.34 mW, by their access duties, as the plan
estimated (30.3 mW). The memory clock pins, against the registers' mean arrival, from sign-off's
final DEF and extraction (``make lp-memory-clocks``):

=======================================  ==================  ==================
Partition, SS                            Release 1.1         Run 23
=======================================  ==================  ==================
Registers' mean arrival                  249.6 ps            252.1 ps
Memory clock pins, offset from the mean  -20.2 to +20.8 ps   -15.8 to +5.7 ps
Memory clock pins, slew                  77.7 to 149.2 ps    45.6 to 79.9 ps
=======================================  ==================  ==================

Before the revision two of the six memories' drivers each carried the two pins of a register
file from afar (149 ps of slew at SS); each pin now has its own gate and buffer beside it. The
top was laid out against this partition (setup +63.8 ps, hold +5.2 ps in the flow's own timing
after global routing); its sign-off was stopped for the next partition, so it has no figures.

Run 24: register clock gates (trial)
====================================

The partition's flip-flops were clocked every cycle in the banks with no load enable: the
min-sum pipeline (s1_message, s2_message, s3_result, s4_slot and their words, 832 flops, 1.2 to
1.9 uW each) and the wide input registers row_in_data_q and merged_data_q (352 flops), whose
valid words come in 5.7% and 9.9% of cycles. lp/register_clock_gates.patch loads each of these
banks only with its stage's valid word, which the next stage alone reads, so that synthesis puts
them behind clock gates (125 more gates). The bench passed on the patched RTL, and sign-off's
power on the routed trial read 29.32 mW:

=====================================  =========  =========
Partition                              Run 23     Run 24
=====================================  =========  =========
Flip-flops                             3.11 mW    2.28 mW
Clock tree buffers and inverters       2.35 mW    2.24 mW
Register clock gates                   0.28 mW    0.39 mW
Logic                                  1.24 mW    1.11 mW
Total                                  30.28 mW   29.32 mW
=====================================  =========  =========

The third and fourth means were not tried. The clock tree's buffers carry 2.3 mW, but the
tree builder of the layout tool takes no cluster settings, and the cells' leakage is 0.01 mW of
the partition's total (the macros' 0.77 mW is in their Liberty figure), so swapping flavours
gains nothing.

Run 25: the revision with spare cells
=====================================

Both patches, and spare cells at both levels (flow/scripts/spare_cells.tcl, before global
placement): groups of two NAND2x1, two NOR2x1, two INVx1, one AOI22x1, one XOR2x1, one BUFx4
and two SDFHx1, with a TIELOx1 whose net holds every logic input and the flops' D, SI and SE,
one group at the centre of the cell area of each tile of a grid (9 by 4 in the partition, of
which four tiles hold too little cell area, 13 by 2 over the top's spine). They stand FIRM and
do-not-touch from before global placement, so every repair keeps them, and the scan stitch
leaves them out (SCAN_EXCLUDE). The spare flops join the clock port's net, so the tree builder
gives them a leaf beside them like any register; a flop with a tied clock would be an
unclocked register to the timing checks, and its tied inputs unconstrained endpoints.

===========================================  ===========================  ==========================
Spare cells                                  Partition                    Top
===========================================  ===========================  ==========================
Groups, cells                                30, 360 (1.03%)              26, 312 (1.01%)
Farthest point of the cell area from a group 16.8 um (limit 25 um)        22.7 um
Spread                                                                    6.7 to 348.0 um of 1.3 to
                                                                          361.6 um, largest gap 37.3
Power                                        0.07 mW                      see below
===========================================  ===========================  ==========================

The partition's full sign-off with ``--record`` passed every check (29 of 29), structure,
equivalence, LVS, electrical, constrained and clocks with the spares in:

::

    figures: synth_cells=27244 cell_area_um2=5595.6 wire_length_um=2.2636e+05 power_mw=29.448
             period_ns=1 setup_slack_ns=0.048598 hold_slack_ns=0.011177
    SIGNOFF PASS garut_row_lane-lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  =========  =========
Partition                              Run 24     Run 25
=====================================  =========  =========
Macros by their Liberty views          10.34 mW   10.34 mW
Macros as the requirements assume      12.00 mW   12.00 mW
Flip-flops                             2.28 mW    2.28 mW
Clock tree buffers and inverters       2.24 mW    2.34 mW
Memory clock gates and their drivers   0.05 mW    0.05 mW
Register clock gates                   0.39 mW    0.39 mW
Other buffers and inverters            0.91 mW    0.86 mW
Logic                                  1.11 mW    1.11 mW
Spare cells                                       0.07 mW
Total                                  29.32 mW   29.45 mW
=====================================  =========  =========

In run 25 the memory clock pins sit -10.6 to +22.2 ps from the registers' mean at SS (slew
78.6 to 80.2 ps) and -9.2 to +10.9 ps at FF (35.0 to 36.3 ps); the latest is the row buffer's
first memory, whose read data goes to the egress registers beside it.
