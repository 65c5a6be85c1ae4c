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
``scripts/power_breakdown.py`` on each run's per-instance power table and final DEF. Runs 23 and
24 were made from the working tree before commit b10e774: run 23 with the memory clock patch
alone and no spare cells, run 24 with both patches and no spare cells, each patch and hook
as later committed. Run 25 is commit 1873a56.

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
Total                                  47.71 mW             41.76 mW
=====================================  =========  ========  ==========  =========

The top with its four partitions drew 232.60 mW.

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

==============================================  ========================  ==============================
Spare cells                                     Partition                 Top
==============================================  ========================  ==============================
Groups, cells                                   30, 360 (1.03%)           26, 312 (1.01%)
Farthest point of the cell area from a group    16.8 um (limit 25 um)     22.7 um
Groups from west to east                                                  6.7 to 348.0 um, gaps up to
                                                                          37.3 um
Power                                           0.07 mW                   0.06 mW
==============================================  ========================  ==============================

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

The top, laid out against this partition, signed off with ``--record`` on the checks that give
the recorded figures (bench, size, placement, routing, slack, exceptions, power, goals, levels;
then constrained and sdc). The other checks passed in runs of their own on the same layout
(structure, equivalence, frozen, LVS, electrical, clocks, coverage, gatesim, IR drop and the
rest; a DRC run was stopped to free memory), and the release run signed the same layout off
with ``--release`` (run 26, 31 checks):

::

    figures: synth_cells=13969 cell_area_um2=4112.4 wire_length_um=5.0588e+05 power_mw=139.5
             period_ns=1 setup_slack_ns=0.074818 hold_slack_ns=0.010045 frame_cycles_at_32_lanes=977

=====================================  ===========  ==========
Top's own cells and macros             Release 1.1  Run 25
=====================================  ===========  ==========
Macros by their Liberty views          22.18 mW     2.15 mW
Macros as the requirements assume      10.51 mW     10.49 mW
Flip-flops                             3.42 mW      3.40 mW
Clock tree buffers and inverters       2.40 mW      2.24 mW
Memory clock gates and their drivers                0.01 mW
Register clock gates                   0.17 mW      0.18 mW
Other buffers and inverters            2.90 mW      3.00 mW
Logic                                  0.17 mW      0.17 mW
Spare cells                                         0.06 mW
Four partitions at their run's figure  190.84 mW    117.80 mW
Total                                  232.60 mW    139.50 mW
=====================================  ===========  ==========

The top's memory clock pins, against its registers' mean arrival at SS:

=======================================  ==================  ==================
Top, SS                                  Release 1.1         Run 25
=======================================  ==================  ==================
Registers' mean arrival                  446.3 ps            424.4 ps
Memory clock pins, offset from the mean  -7.5 to +26.6 ps    -7.2 to +16.3 ps
Memory clock pins, slew                  32.2 to 62.0 ps     46.5 to 81.5 ps
=======================================  ==================  ==================

Flat timing across both levels (``make lp-layout-checks``) reads +44.5 ps of setup at SS and
+10.0 ps of hold at FF in func mode, with clk at 1,000 ps and reg_clk at 2,000 ps; the targets
pass 9 of 9 (SLVT 1.3% and 7.9%, port-register skew 29.5 ps against 50 ps). On the top's side
of the partition budgets merged reads -3.9 ps and scan_in -50.6 ps at SS (flat +147.9 and
+53.2 ps). The scan flush passes at both levels with the 60 spare flops of each partition and
the 52 of the top off the chains, and every one of the top's 48 memory clock pins, the
partitions' included, sees each of the 3,995 shift edges. The outer loop is 6 cycles and the
pass-through 2 on the final netlists.

Function
========

The revision's RTL is held to release 1.1's by proofs and by the bench, none of which is part of
``make signoff``. Each proof starts from all-zero state, and an undecided or timed-out proof
fails its target.

==============================  ===========================================================  =========
Target                          What it shows                                                Result
==============================  ===========================================================  =========
``make lp-proof``               every memory wrapper with its gates and a full-depth macro   13 of 13
                                model equal to release 1.1's for all time with scan_en
                                free; both levels equal with the release's wrapper bodies;
                                every macro clock pin on a gate of its own
``make lp-bench``               release 1.1's twelve bench runs in four states on the        12 of 12
                                revision's RTL, output equal line for line
``make lp-register-proof``      the register clock gates leave every output of the min-sum   3 of 3
                                slice (16 lanes), the row buffer and the row lane unchanged
                                for all time, with scan_en at 0 and 2-word macro models
``make lp-mutant-proof``        the top's survivor 26 equal at the check-state wrapper with  4 of 4
                                scan_en at 0 and at the merge with scan_en free
==============================  ===========================================================  =========

Their negative targets find every wrong copy: ten for ``lp-proof``, six for
``lp-register-proof`` and three for ``lp-mutant-proof``.

The register gates make the gated banks hold stale words between valid words, so the proof is
at the outputs, with a masked copy of each gated register (valid ? register : 0) compared as
well to close the induction. The slice and the row buffer are proved alone, each with the data
input that the row lane now holds under its valid (merged beat, row input) replaced in the
patched copy by a free input while that valid is low. The row lane is then proved with its row
buffer, row decoder and slice cut out: their outputs become inputs shared by both copies, and
their inputs outputs that must agree, the held data input as valid ? data : 0. If the cut row
lane agrees at every step, each cut module sees inputs that the two sub-proofs (or, for the
identical row decoder, determinism) show give equal outputs, so the shared inputs are what the
real modules drive and the uncut row lane agrees too. The script checks that every other source
file is the same in both copies, and passes the row lane only when the slice and the row buffer
are proved equal in the same run. On this machine the three proofs took 456, 42 and 4 s. The
slice at 32 lanes and the row buffer at full macro depth did not finish in the time tried (the
row buffer was stopped after 15 minutes in signal correspondence), so the claim for the full
partition rests on these reduced sizes and on the bench.
