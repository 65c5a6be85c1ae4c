=================
Release run (1.2)
=================

Commit db7ce62, cloned into an empty folder with an empty build folder, and one command::

    make signoff SIGNOFF_ARGS=--release NUM_CORES=8

It started at 18:41:17 (UTC). At 19:01, while the two partitions' sign-off runs were going, the
clone was fast-forwarded once to commit 7804f91, which adds only the recorded figures of
garut_ecc-g1100 to runs/signoff.csv (its ``--record`` run had ended a few minutes before). No
layout, script or check changed, and the checkout was clean at both commits. The top-level
sign-off runs, whose record checks read that file, started after it.

The run built release 1.0's partition and the grade's partition side by side and ran their
full sign-off runs, then in two lines side by side release 1.0's views, top and ECO 1, and the
grade's views and top. It then ran the three top-level sign-off runs side by side (-j 5 each),
the own checks of the three tops, the mutant proofs, both hand-offs and the document checks.
A first start at 18:32 on commit a09485f stopped within two minutes: the flow's make, called
under make's -j 2, asked for 2_1_floorplan.sdc before the floorplan step had written it. The
flow's make now runs one job at a time (commit deda136).

Results
=======

Every final DEF equals the one of the run that made it: release 1.0's partition 2e9feb4b... and
top 3597c131..., ECO 1 501385ee..., the grade's partition d0b5c58a... (run 17) and top
92aec054... (run 21).

::

    SIGNOFF PASS garut_row_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS garut_ecc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS garut_ecc-eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS garut_row_lane-g1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS garut_ecc-g1100: 31 passed; not applicable: antenna, rebuilt, faults

Every verdict line of the five runs is in 22_release_1_2_verdicts.txt. The grade's frozen check
passes at both levels (ports, pins, pin order, outline of release 1.1), its goals include
period_ns 0.909 (at most 0.9091), and the top's check of levels reads the grade's partition run.

=========================  ==============  ==============  ==============  ====================  ===============
Figure                     garut_row_lane  garut_ecc       garut_ecc-eco1  garut_row_lane-g1100  garut_ecc-g1100
=========================  ==============  ==============  ==============  ====================  ===============
Period                     1,000 ps        1,000 ps        1,000 ps        909 ps                909 ps
Setup slack, SS            +66.5 ps        +83.1 ps        +81.6 ps        +19.7 ps              +19.5 ps
Hold slack, FF             +9.8 ps         +10.3 ps        +10.5 ps        +12.3 ps              +9.4 ps
Static IR drop, worst      0.40%           2.20%           2.20%           0.44%                 1.98%
Power, workload at TT      47.71 mW        232.54 mW       232.60 mW       51.25 mW              249.99 mW
Cells after synthesis      27,199          13,909          13,997          27,206                13,971
Cells placed               34,145          30,505          30,715          33,777                30,692
Cells, both levels                         122,617         122,705                               122,707
=========================  ==============  ==============  ==============  ====================  ===============

Own checks
==========

The run ended at 20:50:58 with exit 0, 2 h 10 min after its start.

==========================  =================  ======================  ======================================
Check                       Release 1.0's top  ECO'd top (1.1)         1.1 GHz grade (1.2)
==========================  =================  ======================  ======================================
Flat timing, SS func setup  +48.8 ps           +45.6 ps                +2.5 ps
Flat timing, FF func hold   +10.3 ps           +10.5 ps                +9.4 ps
Flat timing, shift          pass               pass                    pass
Targets                     9 of 9             9 of 9                  9 of 9, skew bar 45.45 ps
Bus plan                    computed           matches its tables      matches its tables
Four-state runs             12 of 12           12 of 12                12 of 12
Scan flush                  pass, both levels  pass, 29 new registers  pass, both levels, 8 heads of one flop
Loop and pass-through       6 and 2 cycles     6 and 2 cycles          6 and 2 cycles
Budgets and pin order                          match the ECO'd layout  match the grade's layout
Hand-off read-back                             8 of 8 (build/handoff)  8 of 8 (build/handoff_g1100)
==========================  =================  ======================  ======================================

The mutant proofs passed 14 of 14. Both manifests name commit 7804f91, not dirty: release 1.1's
the ECO's run, the release top's run it started from and the partition's run, the grade's its
two runs, all PASS. The grade's hand-off SDC files carry clk at 909 ps.

What failed or went unchecked
=============================

- The clone was fast-forwarded once during the run, as said above.
- ``make eco-bench-negative`` and ``make bench-check-negative`` are not part of ``make signoff``
  and were not run again.
