=================
Release run (1.3)
=================

Commit 7e99d99, cloned into an empty folder with an empty build folder, and one command::

    make signoff SIGNOFF_ARGS=--release NUM_CORES=8

It started at 09:36:10 (UTC) on 2026-12-22 and ran on that one commit, with nothing in the
clone changed during the run and nothing else running on the machine. It built release 1.0's
partition, the grade's and the revision's side by side and ran their full sign-off runs, then in
three lines side by side release 1.0's views, top and ECO 1, the grade's views and top, and the
revision's views and top. It then ran the four top-level sign-off runs one after another, 14
checks at a time, and after them the own checks of the four tops, the mutant proofs, the three
hand-offs and the document checks. Commits after f261e04 add proofs that ``make signoff`` does
not run (``make lp-mutant-proof``, ``make lp-register-proof``) and documents; no layout, script
or check of the run changed.

An earlier start of the same command, run 27 on commit f261e04 from 04:25 on the same day, was
cut off with the machine it ran on shortly after 07:59, when the revision's top was in its DRC. By
then it had rebuilt all seven layouts byte for byte and given SIGNOFF PASS with ``--release`` for
the three partitions, release 1.0's top, ECO 1 and the grade's top. Its log and build folder were
lost with the machine; these figures come from notes taken while it ran, and nothing in this
record rests on them.

Results
=======

The run ended at 13:03:45 with exit 0, 3 h 27 min after its start. The three partitions'
sign-off runs passed at 10:21 to 10:25, the tops' one after another at 11:05 (release 1.0's),
11:41 (ECO 1), 12:18 (the grade's) and 12:55 (the revision's), and the own checks after them
took eight minutes.

The clone had no copy of the project's lock beside it when the run started, so the first six
sign-off runs found nothing to compare and give lock as not applicable. At 11:57, before the
revision's top started, the lock was put beside the clone (nothing in the clone changed): that
run compared it, lock 2 of 2 PASS. After the run, ``signoff lock`` in the clone gave LOCK PASS
(38 locked files, no pending row off the locked list), and ``signoff run --only lock`` for each
of the six other configurations, each with its own --out, gave lock PASS (3 of 3 for
garut_row_lane and garut_ecc, 2 of 2 for the others), SIGNOFF PARTIAL as --only makes it.

Every final DEF equals the one of the run that made it: release 1.0's partition 2e9feb4b... and
top 3597c131..., ECO 1 501385ee..., the grade's partition d0b5c58a... and top 92aec054..., the
revision's partition 673e44ba... and top 36eded03... (run 25).

::

    SIGNOFF PASS garut_row_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS garut_row_lane-g1100: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS garut_row_lane-lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS garut_ecc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS garut_ecc-eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS garut_ecc-g1100: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS garut_ecc-lp: 31 passed; not applicable: antenna, rebuilt, faults

Every verdict line of the seven runs is in 28_release_1_3_verdicts.txt. The revision's and the
grade's frozen checks pass at both levels (ports, pins, pin order and outline of release 1.1);
the revision's goals include power_mw (at most 31.0 mW for the partition, 151.2 mW for the top),
and each top's check of levels reads its own partition's run of this clone.

=========================  ==============  ==============  ==============  ====================  ===============  =================  ==============
Figure                     garut_row_lane  garut_ecc       garut_ecc-eco1  garut_row_lane-g1100  garut_ecc-g1100  garut_row_lane-lp  garut_ecc-lp
=========================  ==============  ==============  ==============  ====================  ===============  =================  ==============
Period                     1,000 ps        1,000 ps        1,000 ps        909 ps                909 ps           1,000 ps           1,000 ps
Setup slack, SS            +66.5 ps        +83.1 ps        +81.6 ps        +19.7 ps              +19.5 ps         +48.6 ps           +74.8 ps
Hold slack, FF             +9.8 ps         +10.3 ps        +10.5 ps        +12.3 ps              +9.4 ps          +11.2 ps           +10.0 ps
Power, workload at TT      47.71 mW        232.54 mW       232.60 mW       51.25 mW              249.99 mW        29.45 mW           139.50 mW
Cells after synthesis      27,199          13,909          13,997          27,206                13,971           27,244             13,969
Frame at 32 lanes          977 cycles      977 cycles      977 cycles      977 cycles            977 cycles       977 cycles         977 cycles
=========================  ==============  ==============  ==============  ====================  ===============  =================  ==============

Every figure equals that of the run that made the layout (runs 22 and 25); the figures lines of
the seven runs are in 28_release_1_3_verdicts.txt.

Own checks
==========

Every own check of the four tops passed in the run; no line of its log reads FAIL.

==========================  =================  ======================  ======================  ==================================
Check                       Release 1.0's top  ECO'd top (1.1)         1.1 GHz grade (1.2)     Low-power revision (1.3)
==========================  =================  ======================  ======================  ==================================
Flat timing, SS func setup  +48.8 ps           +45.6 ps                +2.5 ps                 +44.5 ps
Flat timing, FF func hold   +10.3 ps           +10.5 ps                +9.4 ps                 +10.0 ps
Flat timing, shift          pass               pass                    pass                    pass
Targets                     9 of 9             9 of 9                  9 of 9                  9 of 9, SLVT 1.3% / 7.9%, skew
                                                                                               29.5 ps against 50 ps
Bus plan                    computed           matches its tables      matches its tables      matches its tables
Four-state runs             12 of 12           12 of 12                12 of 12                12 of 12
Scan flush                  pass, both levels  pass, ECO's registers   pass, both levels       pass, spares off the chains (60 /
                                                                                               52), memory clock pins 10 / 48
                                                                                               with every shift edge
Loop and pass-through       6 and 2 cycles     6 and 2 cycles          6 and 2 cycles          6 and 2 cycles
Budgets and pin order                          match the ECO'd layout  match the grade's       match the revision's
Spare cells                                                                                    pass: 30 groups, 360 cells, 16.82 um;
                                                                                               26 groups, 312 cells, 22.66 um,
                                                                                               largest gap along the spine 37.3 um
Memory clock report                                                                            written (build/lp/memory_clocks)
Hand-off read-back                             8 of 8 (build/handoff)  8 of 8 (handoff_g1100)  8 of 8 (handoff_lp)
==========================  =================  ======================  ======================  ==================================

The mutant proofs (``make mutant-proofs``) passed 14 of 14. The manifests name commit 7e99d99
and the sign-off runs of this clone.

What failed or went unchecked
=============================

- The lock was compared by the revision's top inside the run and for the other six
  configurations only after it, in runs of their own, as said above.
- The proofs of the revision's register clock gates and of its mutant 26
  (``make lp-register-proof``, ``lp-mutant-proof`` and their negatives) and its memory clock
  gate proofs (``make lp-proof``) are not part of ``make signoff`` and were not run again here;
  they passed on commits 2fade71, b3613bb and earlier, with the limits the README lists.
- ``make eco-bench-negative``, ``bench-check-negative`` and ``check-spares-negative`` are not
  part of ``make signoff`` and were not run again.
- Power and IR drop rest on the memories' typical-only views and are estimates.
