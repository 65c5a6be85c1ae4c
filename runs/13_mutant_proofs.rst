===============================
Proofs of the surviving mutants
===============================

The sign-off's mutant runs of both levels (run 11, and again the release run, run 14) left six
mutants that no bench run catches:
partition 26, 101 and 102 and top 24, 99 and 109. Each is settled here by a miter of the mutated
module against the original. Five are proved to change no port of the module at which they are
judged. Top 99 changes the top's ports, and a reset in the middle of a re-decode shows it, so it
needs a bench run to be caught. The RTL is that of commit b37ea87, unchanged since the freeze.

Run: ``make mutant-proofs`` (tests/mutants/prove.py with tests/mutants/mutants.toml), 4 jobs,
3 min 58 s on the wall clock for all 14 proofs.

Method
======

Each proof reads the RTL twice with Yosys's SystemVerilog front end, once as it is and once from
a copy to which the mutant's patch is applied. The patch must apply exactly, so a change to the
RTL stops the target instead of proving an old mutant. Each patch writes the change that the
sign-off's mutant report names as RTL, in the form the sign-off applies it to the netlist. An
inverted register output, for example, is read inverted everywhere, its own hold path included.
Both copies are flattened and joined into a miter that compares every output in every cycle,
valid or not, as the sign-off counts them.

The miter assumes the following:

- Every register and memory word starts at zero in both copies, as in the sign-off's own proof.
- Every input, reset included, is free in every cycle and the same in both copies. One clock
  drives every register.
- The RTL's own assertions are not read. Where a proof needs a guarantee from the module's
  surroundings, it is stated as an assumption on the original copy's inputs (table below), and
  each one is known to hold in the design for the reason given there.
- A memory macro keeps its read register, which loads a word that both copies share and that
  may take any value in any cycle. The macro's address is compared in every cycle, and its write
  enable, write data and write mask when it writes. While those match, both copies hold the same
  words and read the same one, so the shared word is exact up to the first mismatch, which the
  miter reports (tests/mutants/macro_models.sv).
- The row flags' memories keep one word exactly, at an address that the solver picks and both
  copies share, and read any other address as a shared word. Their read data reaches flag_data
  alone, so the first difference in any word read shows in the proof that tracks its address
  (tests/mutants/flag_ram_tracked.sv).

ABC solves each miter. Signal correspondence (``&scorr``) first merges the registers that are
equal in both copies by induction. A miter whose output is then constant is proved. Otherwise
the proof runs PDR, PDR on a localized abstraction (``&gla``), or BMC, as mutants.toml gives,
each for at most 180 s, or 300 s for partition 101 and top 109. ABC checks PDR's inductive
invariant before it reports a proof, and a proof on an abstraction holds for the whole miter.
A time-out or an undecided answer fails the target.

Results
=======

=========  ================================  =====================  ===========  =========  ========  =========
Mutant     Change                            Module of the proof    Assumptions  Method     Time      Result
=========  ================================  =====================  ===========  =========  ========  =========
part. 26   u_locator_t4.shifted[14] read     garut_locator_t4       none         PDR,       9.9 s     equal
           inverted                                                              frame 6
part. 101  syndrome_5_held loaded in every   garut_locator_t4       A1           PDR,       82.0 s    equal
           cycle                                                                 frame 8
part. 102  root_count loaded in every cycle  chien_observed         none         loc. and   31.8 s    equal
                                                                                 PDR,
                                                                                 frame 7
\          the same, outside done only       garut_row_lane         none         &scorr     157.8 s   equal
top 24     check-state macro 2 read enable   garut_merge            none         &scorr     4.9 s     equal
           stuck at 1
top 99     row-flag arbiter's turn moves in  garut_row_flags        A2 to A5     BMC        3.2 s     differs,
           every cycle                                                                                frame 8
top 109    locator window shifts outside     garut_locator_t4       none         PDR,       46.5 s    equal
           UPDATE                                                                frame 8
=========  ================================  =====================  ===========  =========  ========  =========

Times include building the miter. A PDR frame is the frame at which its invariant closed, and a
BMC frame the cycle of the first difference counted from zero. The proofs' logs are
build/mutant_proofs/NAME/, and the last line that each solver gave is this:

======================  ==========================================================================
Proof                   Solver
======================  ==========================================================================
partition_26            Property proved.  Time =     5.95 sec
partition_101           Property proved.  Time =    78.43 sec
partition_102           Property proved.  Time =     0.57 sec (an abstraction of 96 of 284 latches)
partition_102_scope     the miter output is constant 0 after signal correspondence (12,844 latches)
top_24                  the miter output is constant 0 after signal correspondence (1,774 latches)
top_99                  Output 0 of miter "reduced" was asserted in frame 8. Time =     0.35 sec
top_109                 Property proved.  Time =    41.76 sec
======================  ==========================================================================

Assumptions
-----------

====  ==============================================================  ==========================================
Name  Assumption, on the original copy's inputs                       Why it holds in the design
====  ==============================================================  ==========================================
A1    syndrome_5 holds for one cycle after the locator starts a       The locator starts in the cycle after a
      search (tests/mutants/locator_syndrome_hold.sv)                 re-decode start, and syndrome_5 is the
                                                                      syndrome register, which loads on the row
                                                                      decoder's start. In that cycle
                                                                      redecode_ready is low, so the row buffer
                                                                      starts no re-decode. No first-pass row
                                                                      arrives during a re-decode scan, because
                                                                      the top pauses ingest until the re-decode
                                                                      ends, and the row buffer's assertion
                                                                      checks it in the bench.
A2    a partition reports at most once in five cycles                 Results come from the Chien search, which
                                                                      takes five cycles a row.
A3    reports of the two buffers are at least eight cycles apart      A re-decode is issued only once ingest has
                                                                      paused with every partition's row path
                                                                      idle, and its first result comes about 20
                                                                      cycles later.
A4    a buffer starts a frame no sooner than eight cycles after its   A buffer starts a frame after its last
      last report                                                     frame has left through egress.
A5    a flag read is requested once the last one is answered, with    The register block toggles flag_request
      its bank and row held until then                                only with flag_wait low, and sets
                                                                      flag_bank and flag_row with it.
====  ==============================================================  ==========================================

A2 to A5 are in tests/mutants/row_flags_inputs.sv. None of them is an assertion of the RTL or
the bench yet. These would make the bench check them: in garut_row_decoder, that ``start`` is
never high with ``syndrome_valid && syndrome_redecode`` (A1); in garut_row_flags, that a report
never arrives while a report of the other buffer waits (A3). A2, A4 and A5 follow from the
structure above and need no check of their own.

Why each mutant is equal
========================

Partition 26. The mutant reads shifted[3][6] inverted and stores the inverted value back on
every hold cycle. shifted is written at the load and in every UPDATE and is read only in UPDATE,
and exactly one hold cycle (DISCREPANCY) lies between a write and the next read. The one flip and
the inverted read cancel, so the locator's outputs are equal with no assumption.

Partition 101. syndrome_5_held follows syndrome_5 in every cycle instead of at the start, and it
is read once, in the first UPDATE two cycles after the start. With A1 the value read is the one
at the start. Without A1 the locator's lambda differs in frame 5 (control partition_101_free),
so the proof rests on A1. Since release 1.1, A1 is checked in simulation: tb/garut_locator_hold_check.sv,
bound to every t = 4 locator, fails a run in which syndrome_5 changes in the cycle after a start.
It runs in the four-state runs of all twelve bench runs (``make sim-four-state``, part of
``make signoff``), in the runs at 16, 32 and 64 lanes, and in the unit decoder bench, and each run
reaches it (192 checks in workload, 2 to 40 in the others). ``make bench-check-negative`` sees it
fail on a copy whose syndrome moves in that cycle. Sign-off's own bench runs do not carry it,
because sign-off's design check bars a bench that reaches inside the design.

Partition 102. root_count is updated in every cycle, and the Chien search's outputs then differ
outside done. Two proofs settle it at the partition's ports. The first (chien_observed.sv, the
Chien search with the row decoder's job width) shows that root_count is equal whenever done is
high and that every other output is equal in every cycle. The second (partition_102_scope)
replaces the original root_count outside done by a free value and shows by signal
correspondence that the partition's ports and macro pins do not change, because the row buffer
takes result_count, result_failed, result_location and result_stage only with result_valid. The
mutant's partition is the second proof's copy with the free value set to the mutant's count, so
it is equal to the original at the partition's ports.

Top 24. Macro 2 of the check-state memory reads in every cycle, and its read register holds a
different word while old_reading is low. old_data is taken only with old_data_valid, one cycle
after a read of both copies, and signal correspondence proves the merge's outputs equal at once.

Top 109. The window shifts in the DISCREPANCY cycle before the UPDATE in which the original
shifts it, with the same iteration, and holds in UPDATE. It is read only in DISCREPANCY, before
its own shift, so every discrepancy is equal.

Top 99: a test that catches it
===============================

The mutant's turn moves on in every idle cycle, so when two partitions' reports wait together,
the two copies write the row flags in a different order. With A2 to A5 both copies write the
same words before any read of the bank, so the order shows only where a core reset drops the
reports that are still waiting. BMC finds that in frame 8. With a further assumption that the
core reset never comes while a report waits, BMC found no difference in 15 frames and neither
PDR nor localization closed the proof in 300 s each, so no other difference is known, but none
is ruled out.

The bench's own stimulus reaches the case. In ``+test=redecode`` all four partitions report the
re-decode of local row 0 of frame 1 (bank 1, rows 0 to 3) at the same clk edge, 2341 ns. The
design writes the four records in the order rows 3, 0, 1, 2 and the mutant in the order 0, 1, 2,
3. This was seen in a Verilator build of the bench with a monitor bound into garut_row_flags
(kept in the build folder, not in the repository), and again with rst_n forced low from
2341.5 ns:

==================================================  ==============================  ==============================
rst_n low at the clk edge at 2342 ns                design                          mutant
==================================================  ==============================  ==============================
record written before the reset took effect         row 3, 011400b7                 row 0, 0114f462
ROW_FLAGS bank 1 row 0 (address 0xC00) afterwards   0108f4f4 (first pass)           0114f462 (decoded again)
ROW_FLAGS bank 1 row 3 (address 0xC0C) afterwards   011400b7 (decoded again)        01080000 (first pass)
==================================================  ==============================  ==============================

A test that catches the mutant runs the redecode case with rst_n low at the clk edge at 2342
ns, 2343 ns or 2344 ns (one to three cycles after the four reports arrive), releases it, and
reads ROW_FLAGS bank 1 rows 0 to 3 once the core is out of reset. The design keeps the records
of the first one, two or three rows of the order 3, 0, 1, 2, the mutant those of the order 0,
1, 2, 3, so row 3 differs at each of the three edges. The mutant's turn at 2342 ns depends on
the number of idle cycles since the previous grant. Here it is 0 against the design's 3, and a
change to the stimulus before that point can make them equal.
The bench has its twelve runs, so the test goes into an existing run such as core_reset. Note
that the words read belong to a frame that never completes, whose flags the interface
description does not call valid (Row flags), although it states that a core reset leaves the
banks' contents in place (Resets). Such a test therefore fixes the arbitration order, which no
document specifies.

Controls
========

Each control runs through the same flow and must be found different, or the target fails.

==================  ================================================  ==================  =====  ========
Control             Change                                            Module              Frame  Time
==================  ================================================  ==================  =====  ========
partition_4         length[1] read as 0 in grow (caught by the        garut_locator_t4    5      4.3 s
                    bench), with A1
partition_25        staging_magnitude[19] stuck at 1 (caught)         garut_minsum_slice  1      73.4 s
top_9               row-flag queue written at the inverted pointer    garut_row_flags     5      3.0 s
                    (caught), with A2 to A5
top_11              state_layer[1] stuck at 1 (caught)                garut_merge         2      6.4 s
merge_read_lost     check-state macro 2 never reads                   garut_merge         3      5.9 s
chien_count_free    root_count free in every cycle                    garut_row_lane      16     157.4 s
partition_101_free  partition 101 without A1                          garut_locator_t4    5      4.4 s
==================  ================================================  ==================  =====  ========

The target was also seen to fail on bad input. ``make mutant-proofs MUTANT_PROOFS_ARGS="--only
partition_25 top_9 --expect equal"`` exits with an error, both proofs finding a difference. The
Chien proof run by PDR alone for 20 s ends undecided and fails, and a patch with one changed
context line fails as not applying exactly.

What failed or is left open
===========================

- Partition 101 at the row decoder, with the assumption that no row starts in the cycle the
  locator starts, and partition 102 at the row lane in one miter, were undecided after 600 s
  and 900 s. Each was split as above. PDR on the whole Chien miter, without the abstraction, was
  undecided after 600 s.
- Every proof starts from all-zero registers and memories. A state that only a power-up value
  reaches is not covered, although after reset each register that the mutants touch is written
  before it is read.
- The composition of the two proofs of partition 102, and the soundness of the macro and
  row-flag memory models, rest on the arguments above and not on a solver.
- A3 and A4 rest on the timing of the row buffer, the scheduler and ingest, and the checks
  proposed above are not in the bench. A1 is checked in the project's simulations since
  release 1.1 (above).
- The test for top 99 is not written. The interface description now states that reports
  waiting for the bank together are written in an order that is not specified and that a lost
  frame's flag words carry no result, so such a test would hold the design to an order that the
  specification leaves free. The mutant stays listed as a survivor with that reason.
