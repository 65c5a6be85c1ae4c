=================
Release run (1.3)
=================

Commit 1873a56, cloned into an empty folder with an empty build folder, and one command::

    make signoff SIGNOFF_ARGS=--release NUM_CORES=8

It started at 00:32:11 (UTC) and ran on that one commit, with nothing in the clone changed
during the run. It built release 1.0's partition, the grade's and the revision's side by side
and ran their full sign-off runs, then in three lines side by side release 1.0's views, top and
ECO 1, the grade's views and top, and the revision's views and top, and at 01:46 started the
four top-level sign-off runs side by side (-j 4 each). For part of the run a clean-clone CI
run, the memory clock gates' proofs and a partial sign-off run of the revision's top shared the
machine.

The run did not end in one piece. At 02:59, 73 minutes into the top-level runs, every check of
the four had passed that had ended (24 to 26 each), and each was in its DRC, which cuts a top
into 193 windows: 30 of them were done in each run, about one a minute, so the DRC alone would
have run until about 05:20, past the time left for this work. The make was stopped there. The
revision's top was then signed off alone in the same clone with ``--release`` and -j 14, and
its own checks, hand-off and document checks ran in the same clone. Release 1.0's top, ECO 1
and the grade's top were not signed off again in this run; their final DEFs are those of run
22, which signed them off.

Results
=======

Every final DEF equals the one of the run that made it: release 1.0's partition 2e9feb4b... and
top 3597c131..., ECO 1 501385ee..., the grade's partition d0b5c58a... and top 92aec054..., the
revision's partition 673e44ba... and top 36eded03... (run 25).

::

    SIGNOFF PASS garut_row_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS garut_row_lane-g1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS garut_row_lane-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS garut_ecc-lp: 31 passed; not applicable: antenna, rebuilt, faults

The first three come from the make; the last from the revision's top signed off alone in the
same clone after it (03:00 to 03:45, -j 14), with its levels check against the revision's
partition run above and its record check against runs/signoff.csv (19 of 19).

Stopped at 02:59 with no check failed: garut_ecc (24 passed: all but DRC, gatesim, mutants, goals,
levels and record), garut_ecc-eco1 and garut_ecc-g1100 (26 passed each: all but DRC, mutants,
goals, levels and record).

Every verdict line of the seven runs is in 26_release_1_3_verdicts.txt.

=========================  ==============  ====================  =================  ==============
Figure                     garut_row_lane  garut_row_lane-g1100  garut_row_lane-lp  garut_ecc-lp
=========================  ==============  ====================  =================  ==============
Period                     1,000 ps        909 ps                1,000 ps           1,000 ps
Setup slack, SS            +66.5 ps        +19.7 ps              +48.6 ps           +74.8 ps
Hold slack, FF             +9.8 ps         +12.3 ps              +11.2 ps           +10.0 ps
Static IR drop, worst      0.40%           0.44%                 0.26%              2.14%
Power, workload at TT      47.71 mW        51.25 mW              29.45 mW           139.50 mW
Cells after synthesis      27,199          27,206                27,244             13,969
Cells placed               34,145          33,777                34,999 (360        31,021 (312
                                                                 spare)             spare)
Mutants, all / control     29/30, 18/20    29/30, 18/20          29/30, 18/20       28/30, 18/20
=========================  ==============  ====================  =================  ==============

The revision's top keeps release 1.1's survivors 99 and 110 (109 in release 1.1's numbering)
and has two new ones, both in the memory clocking that the revision adds: 17 holds the enable
of u_lane0's edge-sign read gate at 1, which changes no function, only when that memory is
clocked (``make lp-proof``'s structure check fails on such a copy, as its wrong copy with the
check-state read gate always on shows), and 26 holds ren_in of one check-state memory at 1,
which its gated read clock makes redundant. No proof of 26 was run.

Own checks
==========

The revision's own checks ran in the same clone on the run's layouts and sign-off runs:

==============================  ==================================================================
Check                           Low-power revision
==============================  ==================================================================
Flat timing, SS func setup      +44.5 ps (clk 1,000 ps, reg_clk 2,000 ps)
Flat timing, FF func hold       +10.0 ps
Flat timing, shift              pass (+5,463 ps setup, +10.0 ps hold)
Targets                         9 of 9 (SLVT 1.3% / 7.9%, skew 29.5 ps against 50 ps)
Bus plan, budgets               match the revision's tables
Four-state runs                 12 of 12
Scan flush                      pass at both levels, spares off the chains, every memory clock
                                pin with every shift edge (10 in a partition, 48 at the top)
Loop and pass-through           6 and 2 cycles
Spare cells                     pass at both levels, doc/spare_cells.rst matches
Memory clock report             written (make lp-memory-clocks)
Hand-off read-back              8 of 8 (build/handoff_lp), pin order equal to release 1.1's
==============================  ==================================================================

What failed or went unchecked
=============================

The single run of all seven configurations did not end: the four top-level runs were stopped in
their DRC, and the own checks of release 1.0's top, ECO 1 and the grade, the mutant proofs, and
the hand-offs of release 1.1 and the grade were not run again. Their layouts are those of run
22 byte for byte, which signed them off with every own check passing. The revision's top was
signed off in a run of its own in the same clone, not inside ``make signoff``.
