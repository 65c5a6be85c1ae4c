=================
Release run (1.0)
=================

Commit 94a6615, cloned into an empty folder with an empty build folder, and one command::

    make signoff SIGNOFF_ARGS=--release NUM_CORES=8

It synthesized and laid out the partition, ran its full sign-off with the release bars, wrote
its views, laid out the top against them, ran the top's full sign-off with the release bars,
and then ran the layout checks, the netlist simulations, the hand-off build and the document
checks. It started at 04:40:09 and ended at 05:50:07 (UTC), 1 h 10 min of wall time, on 8 threads for
the layout stages and sign-off. No step was repeated by hand. The mutant proofs (run 13) are not
part of ``make signoff`` and were run on the same RTL beside it.

Attempts before it
==================

Three earlier attempts from clean clones stopped, and each stop led to a commit before the next
attempt:

- The partition's sign-off target wrote its log into build/signoff/, which an empty build folder
  does not have (``cannot create build/signoff/garut_row_lane.log``). The sign-off targets now
  make that folder.
- ``signoff run --release --record`` stops with "CI and releases compare figures with the
  record; write it in a run of your own". The figures that the new bench moves (frame_cycles
  977, redecoded_rows 32, power) were recorded before the release by ``--only bench,power``
  runs with ``--record`` on the same layouts. The top's power check adds the power of each
  partition's full run, which an ``--only`` run of the partition is not, so the top's recorded
  power was written as its own recorded 41.682 mW plus four times the partition's 47.714 mW,
  232.537 mW. The release run measured 232.54 mW.
- A trial build of the layout stages from an empty folder gave other layouts than those of run
  11: the partition's floorplan constraints held scan_en at 0, so the placer did not buffer its
  port and repair left its net unrepaired. Its full sign-off then failed the slew limit on 19 SE
  pins (349 ps against 320), and the attempt that was building the same layouts was stopped. The
  layouts of run 11 had been built with a floorplan that predated that setting, and with scan_en
  held at 0 from the post-tree repair on. The flow now does exactly that (scan_en free until the
  tree, held at 0 by flow/garut_row_lane/post_cts.tcl), and a clean build of both levels then
  gave the DEF files of run 11 byte for byte.

A fourth cause was found before the first attempt. The flow's GDS merge depends on a phony
target, so every call of its final step merged the GDS again into a new file that differs in its
time stamps alone; ``make signoff`` calls that step for the partition's sign-off and again for
its views, so the top merged a GDS other than the one the partition's run had read, and the
check of levels failed. The merge now runs only when the final DEF has changed.

Results
=======

The layouts are those of run 11, byte for byte: the final DEF of the partition
(sha256 2e9feb4b...) and of the top (3597c131...) equal those of commit 728f384's build.

::

    garut_row_lane, signoff run --release:
    PASS  mutants      2 of 2 items passed (29 of 30, 18 of 20; survivors 26, 101, 102)
    PASS  record       18 of 18 items passed
    SIGNOFF PASS garut_row_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    garut_ecc, signoff run --release:
    PASS  levels       build/signoff/garut_row_lane/report.json says PASS
    PASS  goals        5 of 5 (977 cycles, 32 rows, pass_cycles 2, die 92,687 um2)
    PASS  mutants      2 of 2 items passed (29 of 30, 18 of 20; survivors 24, 99, 109)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS garut_ecc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=========================================  ===================  ===================
Figure                                     garut_row_lane       garut_ecc
=========================================  ===================  ===================
Setup slack, SS                            +66.5 ps             +83.1 ps
Hold slack, FF                             +9.8 ps              +10.3 ps
Static IR drop, worst rail                 0.40%                2.20%
Power, workload at TT                      47.71 mW             232.54 mW (partitions included)
Cells after synthesis                      27,199               13,909
Die                                        17,762 um2           92,687 um2
Coverage, lines and branches               100%                 100%
Mutants, all / control                     29 of 30 / 18 of 20  29 of 30 / 18 of 20
DRC, router violations                     0, 0                 0, 0
Cells, both levels                                              122,617
=========================================  ===================  ===================

The project's own checks of the same run:

::

    flat timing: SS func setup +48.8 ps, FF func hold +10.3 ps, FF shift hold +10.3 ps: PASS
    check_targets: 9 of 9 targets pass (port-register skew 31.6 ps against 50, top and
        partitions 9.4 ps apart, SLVT 1.2% and 7.8%, channels 10.75 um)
    bus_plan: doc/bus_plan.rst matches the layout
    four-state runs: 12 passed, 0 failed
    scan shift of garut_row_lane: PASS; scan shift of garut_ecc: PASS
    FIGURE loop_cycles 6, FIGURE pass_cycles 2, latency: PASS
    handoff: 8 passed, 0 failed
    budgets: PASS, the tables of doc/budgets.rst match the layouts
    pin_order: PASS, doc/pin_order.rst matches the abstracts

Compared with the README
========================

Every figure of the README's targets table was compared with this run. All agree with the
figures of run 11 but three, which the new bench moved: the frame period (986 to 977 cycles,
with 32 rows a frame decoded again in place of 6), the power (47.57 to 47.71 mW in the
partition and 231.7 to 232.5 mW at the top) and the top's IR drop (2.19% to 2.20%). The README
now gives this run's figures. The stops of the earlier attempts, the record's power figure
written by hand from two recorded runs, and the trial build that gave other layouts are stated
above.

Not run or not checked
======================

- The mutant proofs run outside ``make signoff`` (run 13), on the same RTL.
- CI was run on the landing commit separately (10 steps).
- Flat timing and the budgets are the layout tool's timing, not the sign-off's timer.
