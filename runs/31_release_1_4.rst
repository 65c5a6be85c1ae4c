===================================================
Release 1.4: ROW_FAILED and four port faults mended
===================================================

Release 1.4 is release 1.3 with the interrupt cause ROW_FAILED (ECO 2's RTL change) and with
four faults at the top's ports mended. The faults were found by simulating release 1.3 with ECO
2's change at 16, 32 and 64 lanes against the interface description, the specification and the
integration notes. All four are in the top and date from release 1.0. The top was synthesized
and laid out again against release 1.3's partition; the release run (run 31) then built and
signed off release 1.4 from a clean clone with the project's lock beside it. The trial runs
before it were made on the same machine, whose layouts first came out byte for byte as
run 25 made them (partition 673e44ba..., top 36eded03..., release 1.0's partition 2e9feb4b...).

The faults and their mends
==========================

The mends stand in r14/port_faults.patch, applied after eco/row_failed.patch.

- A one-edge core reset. garut_core_reset registers rst_n once and each partition registers it
  once more, so with rst_n low at one edge E0 the top is in reset at E1 only and the partitions
  at E2 only. At E1 the partitions still run and load their output registers (row_out_valid,
  partial_valid, status_done, status_redecode_done, status_row_idle, report_valid) from the
  cancelled frame, and at E2 the top, out of reset, takes them: one row of the lost frame left
  egress 4 cycles after the reset, and every later frame ended on its row 254. The core reset
  now lasts two cycles at least (core_reset_n low while rst_n was low at this edge, or at the
  edge before after a high one), so the partitions are in reset at the top's last reset edge
  and every partition output reaches the top with its reset value. Resets of two or more edges
  are as before.
- A one-beat frame. The ingress registers frame_start and frame_dropped from the same edge for
  a frame whose first beat has tlast, and the slot state gave the start priority, so the slot
  stayed in ingest, its slot_free never returned and the next frame waited for ever on the same
  buffer. A drop now wins. Of the other pairs of ingress events, a start and a frame's end need
  320 accepted beats between them, a start and a pause exclude each other through ready, and
  frame_ingested follows a frame's end only after the first-pass pipelines drain, while the
  next start waits for that (draining blocks start_allowed).
- The frame-failed bit. garut_row_flags adds bit 21 at read time from bank_complete,
  bank_failed and bank_frame, and the core reset cleared bank_complete. It now keeps its value,
  as the words and the other two registers do.
- The pause inside a group. The re-decode waits for paused, which rose only at a group
  boundary, while the ingress held ready high inside a group waiting for the rest of it. With
  a pause requested, ready now falls after any cycle that takes no beat, and paused rises once
  ready is low and the first-pass pipelines are empty. A streaming upstream still runs to the
  end of its group.

Tests
=====

r14/port_faults_bench.patch, applied after eco/row_failed_bench.patch, adds four tests. The
sign-off's design check takes at most 12 bench runs (a first trial with 16 failed it), so a run
may now name several tests with commas between them, each begun from a reset of both domains,
with its own watchdog and its own name in its messages, and each new test runs after a
neighbour:

==========================  ===============================================================
Run                         New test
==========================  ===============================================================
core_reset,short_reset      rst_n low at one edge at egress rows 10, 77, 144 and 210 with the
                            next frame in behind, each followed by whole frames, then at beat
                            150 of a frame, in an outer decode and idle; every reset's length
                            is counted
framing,one_beat            one-beat frames from idle and after a whole frame, and the last
                            beat of a frame left by a 3-edge and a 1-edge core reset (319 beats
                            counted in before each)
flags,failed_flags          all 256 flag words of a failed frame and 64 of a decoded one read
                            before and after core resets of 2, 3 and 4 edges
backpressure,group_stop     the upstream stops after 1, 7, 13, 49 and 96 beats of the next frame
                            and at a boundary (10), with a bound of 1,589 cycles at 32 lanes on
                            the frame before's last egress beat after its last ingress beat
==========================  ===============================================================

The backpressure run's check that ready never falls inside a group became: ready never falls
in the cycle after a beat was taken. ``make r14-bench-negative``:

::

    control: every run passes on the mended RTL (12 runs)
    delivered: short_reset caught it ... m_axis_tvalid is high 4 cycles after a core reset at egress row 10 of frame 2
    delivered: one_beat caught it ... 0 of the 320 beats of the frame after a one-beat frame from idle were taken within 1000 cycles
    delivered: failed_flags caught it ... row flags of frame 0 row 0 after a core reset of 2 edges: 00004949, before it 00204949
    delivered: group_stop caught it ... frame 1 did not leave egress within 1589 cycles of its last beat, with the upstream stopped after beat 1
    without_reset_hold: short_reset caught it, failing runs core_reset,short_reset
    without_drop_priority: one_beat caught it, failing runs framing,one_beat
    without_failed_bit_kept: failed_flags caught it, failing runs flags,failed_flags
    without_group_pause: group_stop caught it, failing runs backpressure,group_stop
    reset_delayed: core_reset caught it ... s_axis_tready is high in a cycle in which the core is in reset
    negative checks: 9 caught, 0 missed

The copies without one mend (tests/port_faults) are each caught by their own run alone. The four
tests also fail on the delivered RTL and pass on the mended one at 16 and 64 lanes, run by hand
with GARUT_LANES, which the target does not do. Three further wrong mends were tried and no run
catches them, and none breaks a rule that the documents state: the reset held one more cycle
on every reset, ready dropped after every taken beat during a pause, and paused raised without
waiting for the pipelines. A one-edge reset now takes the first beat 12 edges after the reset
edge (11 before). In group_stop the frame before leaves 1,431 to 1,441 cycles after its last
beat at 32 lanes (2,007 to 2,017 at 16, 1,143 to 1,153 at 64) and 1,438 with a stop at a
boundary; as delivered it never leaves while the upstream waits.

Documents
=========

The interface description and the specification state the rules that release 1.4's ports
follow. Every figure was measured on the mended RTL with the probe bench in
tests/interface_probe (``make interface-probe``), which counts every disagreement with the
stated rule, and on the RTL as delivered (``make interface-probe-negative``):

======================================  ===========================================  =========
Rule of the interface description       Measured on the mended RTL                   Delivered
======================================  ===========================================  =========
Last core reset cycle ends at h + 1,    every trial of 1 to 5 low edges, idle, in    fails (6)
h + 2 after one low edge; first beat    ingest and in egress; first beat 9 edges
at the ninth edge after it              after the last reset cycle
SLVERR window of flag reads             147 trials, 74 answered SLVERR, 0            fails (2)
                                        mismatches
Ready after a frame's last beat, at     whole frames 31 to 47 edges (32 lanes), 31   passes
most 30 + 512 / LANES cycles            to 63 (16), 31 to 39 (64); dropped frames
                                        11 to 45
Pause inside a group                    0 rule violations, 8 falls inside a group;   fails (9)
                                        the frame before leaves 1,274 edges after
                                        its last beat in all 9 stops
Flag read, 4 to 6 register cycles       700 reads in traffic, worst 12 core cycles   passes
Read during a write                     rvalid at the register edge after the        passes
                                        write's response, 9 cases
Flag words through core resets          unchanged, bit 21 included, after 1 and 3    fails
                                        edges
Registers and counters                  edges of STATUS bit 1, ROWS_*,               passes
                                        FRAMES_DROPPED, clears, unnamed bits, the
                                        write at the first reg_rst_n low edge
======================================  ===========================================  =========

The last column gives the run on the RTL as delivered; make interface-probe-negative asserts
the first, second and fourth rows. The runs that only print (the decode's write runs behind the
ready bound, the lengths of dropped frames) are read by hand.

The rules on FLAG_RELEASE's timing, the flags' validity and the stage symbol of bits 7:0 were
checked by reading the RTL only. The bound of 30 + 512 / LANES cycles on ready after a frame's
last beat rests on the decode's writes coming in single runs of 512 / LANES cycles with 8 or 13
free cycles between them, which was measured at all three widths over 150 frames each, not
proved.

Layout
======

An ECO on ECO 2's routed top would have had to rework logic deep in the synthesized ingress,
scheduler, row flags and core reset from spare gates, and ``make eco2`` itself, run again on
this machine at commit e41e65e, mapped the same 27 spares as run 29 but its router left 158
violations after four rounds where run 29's left none. Release 1.4's top was therefore
synthesized and laid out again in release 1.3's flow (GARUT_REVISION=lp, its clock-tree hooks
and spare cells), outline, pins, macro places and grid, against release 1.3's partition views
and GDS (``make r14-top``, build/r14). Synthesis gives 14,004 cells and 4,938 registers (release
1.3: 13,969 and 4,933; ROW_FAILED adds three registers and the core reset two), and the router
left no violation.

Release run
===========

The run was made from a clone of commit 28044cd in /var/cache/garut-ecc/release31/repo, with a
link to the project's lock beside the clone and an empty build folder, nothing else running:
``make signoff-r14 SIGNOFF_ARGS=--release NUM_CORES=8``. It started at 05:58:28 and ended at
06:39:27 with exit 0, after 41 minutes. It built release 1.0's partition (whose outline and
final DEF the revision's partition keeps), the revision's partition with its views and run,
release 1.3's top and release 1.4's top, then signed off release 1.4's top at 14 checks at a
time and ran every own check of release 1.4. The clone's tree stayed as committed.

Every final DEF equals the one that the trial runs made: release 1.0's partition
2e9feb4b..., the revision's partition 673e44ba... and top 36eded03... (as run 25 made them), and
release 1.4's top 26fd9b5d.... The partition's verdict, then the top's main lines:

::

    SIGNOFF PASS garut_row_lane-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 113 s
    PASS  slack        36 of 36 items passed, 101 s
    PASS  drc          3 of 3 items passed, 1132 s
    PASS  mutants      2 of 2 items passed, 1200 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS garut_ecc-r14: 31 passed; not applicable: antenna, rebuilt, faults

Both runs compared the lock (2 of 2 each) and their figures with the record (the top's row
written by a run of its own on the tree of de59060, since a release run writes none). Every
verdict line is in 31_release_1_4_verdicts.txt. Mutants of the top caught 28 of 30 and 18 of 20,
with the survivors of release 1.3 and ECO 2 (17 and 26 in the revision's memory clocking, 99 in
the row flags' write order, 110 in the 4-error locator), settled by the earlier proofs; lines
covered 100%, branches 612 of 613.

The own checks in the same run, from its log:

::

    flat timing: PASS
    check_targets: 9 of 9 targets pass
    four-state runs: 12 passed, 0 failed
    scan shift of garut_row_lane: PASS
    scan shift of garut_ecc: PASS
    latency: PASS
    handoff: 8 passed, 0 failed
    bus_plan: doc/bus_plan.rst matches the layout
    budgets: PASS, the tables of doc/budgets.rst match the layouts
    pin_order: PASS, doc/pin_order.rst matches the abstracts
    negative checks: 9 caught, 0 missed
    interface probe: every run of 15 passes
    expect fail: slverr caught on build/eco2/src/rtl with 2 errors, passes on the mended RTL
    expect fail: reset_ready caught on build/eco2/src/rtl with 6 errors, passes on the mended RTL
    expect fail: pause caught on build/eco2/src/rtl with 9 errors, passes on the mended RTL
    spare doc: PASS

Flat timing at FF is +7.7 ps in functional mode and +1.2 ps in shift mode (s_axil_rresp[0]
against the reference register's clock in u_lane3); at SS setup is +48.2 ps. Loop and
pass-through latencies are 6 and 2 cycles, the port-register skew 30.9 ps against 50 ps, and the
top's insertion 17.0 ps before the partitions' mean.

Before and after
================

=============================  ===================  ==============================
Figure                         Release 1.3 (28)     Release 1.4 (31)
=============================  ===================  ==============================
Setup slack of the top, SS     +74.8 ps             +73.3 ps
Hold slack of the top, FF      +10.0 ps             +7.7 ps
Flat setup at SS / hold at FF  +44.5 / +10.0 ps     +48.2 / +7.7 ps, shift +1.2 ps
Power, workload at TT          139.50 mW            139.37 mW
IR drop of the top             2.14%                2.16%
Cells after synthesis          13,969               14,004
Registers after synthesis      4,933                4,938
Cells placed and spare cells   30,709 and 312       30,663 and 312
Timed endpoints                24,192               24,208
Wire length                    505,876 um           499,509 um
SLVT share of the top          7.9%                 7.4%
Port-register skew             29.5 ps              30.9 ps
Coverage, lines and branches   100% and 100%        100% and 99.8%
Mutants, all / control         28 of 30 / 18 of 20  28 of 30 / 18 of 20
DRC, router violations         0, 0                 0, 0
Frame period at 32 lanes       977 cycles           977 cycles
=============================  ===================  ==============================

What failed or went unchecked
=============================

- Hold is thinner than in release 1.3: +7.7 ps at FF in the top's sign-off and in flat timing
  in functional mode, and +1.2 ps flat at FF in shift mode at s_axil_rresp[0], an output that
  the shift constraints time against a partition register's clock. The flow repairs hold on the
  functional constraints only, so nothing widened it; no hold ECO was made, since no check fails.
- On the top's side of the partition budgets, row_out reads -19.3 ps, partial -19.4 ps, merged
  -8.6 ps and scan_in -37.9 ps at SS, with flat slack of +110.7, +114.1, +154.6 and +85.9 ps.
  Release 1.3 had merged and scan_in below zero only.
- bank_complete has no reset, so until a bank's first frame completes after power-up bit 21 of
  its flag words is unknown in four-state simulation, and after a core reset a new frame whose
  low 8 bits equal the old failed frame's shows bit 21 until it completes. The interface
  description gives those words no result.
- The branch of the scheduler where a checked frame waits in REDECODE_PENDING for the pause is
  no longer reached by the bench (coverage 612 of 613 branches), since the ingress now pauses in
  the first cycle without a beat and has always paused by the last check pass.
- No run catches three wrong mends (a reset held one more cycle on every reset, ready dropped
  after every beat during a pause, paused raised without waiting for the pipelines); none
  breaks a rule that the documents state.
- The four new tests were run at 16 and 64 lanes by hand only.
- A fault in the first test of a combined run hides the second test until it is mended.
- The trial sign-off of release 1.4's top failed the design check with 16 runs, and the first
  release attempt stopped at once, since the sign-off writes no record in a release run; the
  record came from a run of its own on the tree of de59060 (SIGNOFF PASS, 30 checks), committed
  as 28044cd, before this run.
- ECO 2's stage at e41e65e, run again on this machine, left 158 router violations where run 29
  left none, with the same mapping. It was not pursued, since release 1.4's top replaces it.
- The configurations of releases 1.0 to 1.3 were not signed off again with release 1.4, and
  make signoff was not run as a whole. CI's dry run ran their lock, design and bench checks, and
  coverage and mutants where CI lists them, all passing.
- CI's dry runs from clean clones with an empty HOME passed 21 of 21: 1,200 s on 7a808c3, with
  the first minutes of a release attempt beside it, and, after 48 s of steps moved out of the
  longest group, 1,161 s on 7b7873e with the machine otherwise idle. Release 1.4's mutants
  (956 s) are the longest step, so CI stays just under 20 minutes on 15 cores and needs longer
  on a busier runner.
