=========================================
Final layouts of both levels and sign-off
=========================================

Runs: ``make gds-lane views-lane gds-top image-top`` from commit 728f384, then with the bench
of commit 8e1a94a ``make signoff-lane SIGNOFF_ARGS=--record``, ``make signoff-top
SIGNOFF_ARGS=--record``, ``make layout-checks`` and ``make sim-checks``. The commits after
728f384 change documents, the bench, the targets script and make targets, and no input of a
layout. The layout stages ran on 8 threads, the sign-off runs with ``-j 8``.

What changed since runs 08 and 09
=================================

- The partition's layout is unchanged. It was rebuilt from placement with the committed
  scripts at 8 threads and gave the same DEF and netlist, byte for byte, as the one that run 08
  signed off, and the same views.
- The partition's views also write the mean clock arrival of its port registers behind its
  clock pin: 218.1 ps at SS, 153.8 ps at TT and 117.8 ps at FF, each in a session of its own.
- After the top's tree is built, a buffer goes in front of each partition's clock pin, sized
  from nine buffers for the partition's port registers to meet the mean arrival of the 1,751
  top registers that exchange data with the partitions (flow/scripts/top_cts_lanes.tcl).
- The core reset register stays out of the scan chains, so that rst_n held low keeps the
  partitions in reset during a shift. The top's chains now run from scan_in through the four
  partitions and end in the top's own flops.
- Hold is repaired once more on the final global routes (208 cells), with a margin of 10 ps.

Clock balance
=============

=========  ===========================  ============================  =========================
Partition  Buffer at the clock pin      Tree step estimate, before    Routed, flat timing at SS
                                        and after
=========  ===========================  ============================  =========================
u_lane0    BUFx4_ASAP7_75t_R            -45.0 ps, +0.0 ps             +7.1 ps
u_lane1    BUFx8_ASAP7_75t_R            -37.3 ps, +0.3 ps             +2.1 ps
u_lane2    BUFx4_ASAP7_75t_R            -48.0 ps, -9.6 ps             +6.5 ps
u_lane3    BUFx4_ASAP7_75t_R            -39.4 ps, -0.9 ps             +13.4 ps
=========  ===========================  ============================  =========================

Each figure is the mean clock arrival of the partition's port registers less that of the top
registers beside it. The routed column comes from a flat session of both final netlists with
the sign-off runs' SS parasitics. Sized again on the global routes' parasitics instead, the
buffers moved the other way (those estimates read the partitions 13 to 22 ps early), so that
trial was dropped.

Sign-off
========

``signoff run`` gives SIGNOFF PASS at both levels. Each check's status line of both runs stands
in 11_signoff_verdicts.txt.

=======================================  ========================  ==========================
Figure                                   garut_row_lane            garut_ecc
=======================================  ========================  ==========================
verdict                                  PASS, 27 checks           PASS, 29 checks
setup slack, func, SS                    +66.5 ps                  +83.1 ps
hold slack, FF (func and shift)          +9.8 ps                   +10.3 ps
port register skew, SS                   23.1 ps                   20.5 ps
static IR drop, VDD / VSS                0.40% / 0.38%             1.93% / 2.19%
power, workload run, TT                  47.6 mW                   231.7 mW, partitions included
cells placed                             34,145                    30,505
DRC, router violations                   0, 0                      0, 0
mutants, all / control                   29 of 30 / 18 of 20       29 of 30 / 18 of 20
coverage, lines / branches               100% / 100%               100% / 100%
=======================================  ========================  ==========================

Both runs were repeated after the bench change that catches the former survivors top 93 and
partition 25; the partition's run re-merged its GDS (the same layout in a new file), so the
top's GDS was merged again from the same DEF before the top's last run, whose check of levels
had failed on the file until then. The top's check of levels reads the partition's run, which
passed on the same GDS and RTL, and counts 122,617 cells over both levels. The top's power
counts each partition with the 47.6 mW of its own run. The top's first full run passed every
check but record, whose figures in runs/signoff.csv were those of run 09 (setup +37.6 ps, power
41.4 mW before the partitions' power was counted); both runs above were made with ``--record``,
which writes the figures and leaves record not applicable.

Own checks
==========

Flat timing of both levels (``make flat-timing``), the top's final netlist with the four
partitions' netlists and each level's SPEF from its sign-off run:

==========  ===============  ==============
Corner      func             shift
==========  ===============  ==============
SS setup    +48.8 ps         +5,468.3 ps
SS hold     +33.7 ps         +33.7 ps
FF setup    +263.5 ps        +5,737.5 ps
FF hold     +10.3 ps         +10.3 ps
==========  ===============  ==============

The worst flat setup path runs from the input m_axis_tready to the enable of an egress clock
gate, as in the top's own run; the worst hold paths are the pass-through's first stations at
FF. Before the
pass-through repair on the final global routes, the same check read -1.6 ps there and failed.

Targets (``make targets``): all 9 pass. The port-register skew across both levels is 31.6 ps at
u_ingress.row_east_index against sign-off's bar of 50 ps (5% of the period), with the top's
port registers at 442.6 ps and the partitions' at 452.1 ps. The script had taken the bar as
30 ps; against 30 ps this layout misses by 1.6 ps. SLVT shares are 1.2% and 7.8%.

Netlist simulations (``make sim-checks``): the twelve runs pass in the four-state simulator;
every chain flushes, 845 flops a chain in the partition and 3,926 or 3,927 at the top
(547 of the top's own and 4 x 845); the loop takes 6 cycles in all four partitions and the
pass-through 2.
