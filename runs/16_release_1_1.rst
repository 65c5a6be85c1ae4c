=================
Release run (1.1)
=================

Commit e73a40a, cloned into an empty folder with an empty build folder, and one command::

    make signoff SIGNOFF_ARGS=--release NUM_CORES=8

It synthesized and laid out the partition and ran its full sign-off with the release bars, wrote
its views, laid out the top against them, and then ran the top's full sign-off beside ECO 1 and
the ECO's full sign-off, both with the release bars. It ended with the own checks of both tops,
the mutant proofs, the hand-off build from the ECO'd top and the document checks. It started at
10:25:40 and ended at 11:55:54 (UTC), 1 h 30 min of wall time, on 8 threads for the layout stages
and the ECO; the two top-level sign-off runs shared the machine with -j 8 and -j 7, and each spent
about 50 minutes of its hour in DRC. No step was repeated by hand. The largest resident size of
any step was 9.3 GB.

Results
=======

The layouts of release 1.0 were rebuilt byte for byte (final DEF of the partition sha256
2e9feb4b..., of the top 3597c131...), and the ECO gave the DEF of run 15 (501385ee...).

::

    garut_row_lane, signoff run --release:
    SIGNOFF PASS garut_row_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    garut_ecc, signoff run --release (release 1.0's top):
    SIGNOFF PASS garut_ecc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    garut_ecc-eco1, signoff run --release (the ECO'd top):
    PASS  frozen       5 of 5 items passed (ports, pins, pin order, outline, placement)
    PASS  equiv        6 of 6 items passed (against the patched RTL's netlist)
    PASS  levels       1 of 1 items passed (release 1.0's partition run and GDS)
    PASS  goals        9 of 9 items passed
    PASS  mutants      2 of 2 items passed (29 of 30, 18 of 20; survivors 25, 99, 109)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS garut_ecc-eco1: 31 passed; not applicable: antenna, rebuilt, faults

Every verdict line of the three runs is in 16_release_1_1_verdicts.txt.

=========================================  ===============  ===============  ===============
Figure                                     garut_row_lane   garut_ecc (1.0)  garut_ecc-eco1
=========================================  ===============  ===============  ===============
Setup slack, SS                            +66.5 ps         +83.1 ps         +81.6 ps
Hold slack, FF                             +9.8 ps          +10.3 ps         +10.5 ps
Static IR drop, worst rail                 0.40%            2.20%            2.20%
Power, workload at TT                      47.71 mW         232.54 mW        232.60 mW
Cells after synthesis                      27,199           13,909           13,997
Cells placed                               34,145           30,505           30,715
Cells added, removed, resized, moved                                         210, 0, 0, 0
Nets rerouted                                                                373
Coverage, lines and branches               100%             100%             100%
Mutants, all / control                     29/30, 18/20     29/30, 18/20     29/30, 18/20
DRC, router violations                     0, 0             0, 0             0, 0
Cells, both levels                                          122,617          122,705
=========================================  ===============  ===============  ===============

Own checks
==========

==========================  =========================  ==============================================================================
Check                       Release 1.0's top          ECO'd top
==========================  =========================  ==============================================================================
Flat timing, SS func setup  +48.8 ps                   +45.6 ps
Flat timing, FF func hold   +10.3 ps                   +10.5 ps
Flat timing, shift          pass, hold +10.3 ps at FF  pass, hold +10.5 ps at FF
Targets                     9 of 9                     9 of 9: skew 31.6 ps, top and partitions 9.2 ps apart, SLVT 7.9%
Bus plan                    computed                   matches doc/bus_plan.rst
Four-state runs             12 of 12                   12 of 12, patched bench
Scan flush                  pass, both levels          pass, 4,404 scan flops on the chains (4,375 + 29)
Loop and pass-through       6 and 2 cycles             6 and 2 cycles
Budgets and pin order                                  match the ECO'd layout; scan_in 49.2 ps short on the top's side, flat positive
Hand-off read-back                                     8 of 8, from the ECO'd top
==========================  =========================  ==============================================================================

The mutant proofs passed 14 of 14. The hand-off's manifest names commit e73a40a, not dirty, the
ECO's run (garut_ecc-eco1, PASS), the release top's run it started from (garut_ecc, PASS, role
base), the partition's run (PASS), and the origin "the routed top of release 1.0 (commit
94a6615) with ECO 1 (FRAME_FLIPS) applied".

What failed or went unchecked
=============================

- ``make doc-checks`` against release 1.0's top is not run: the documents now describe the
  ECO'd layout, and ``make eco-doc-checks`` holds them to it.
- The check of partition 101's assumption ran in the four-state runs (both tops), not in the
  sign-off's bench runs, whose design check bars it.
- ``make eco-bench-negative`` and ``make bench-check-negative`` are not part of ``make signoff``;
  they were run once each on the same sources (12 of 12 caught, and the locator check failed as
  it should).
