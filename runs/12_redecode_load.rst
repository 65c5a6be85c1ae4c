=============================
Re-decode at one row in eight
=============================

Runs: ``signoff run signoff/garut_ecc.toml --only lock,design,bench -j 4`` and the same for
garut_row_lane, ``make lanes-check NUM_CORES=4``, ``scripts/sim_four_state.sh``, and sign-off's
gate-level simulation (``--only design,gatesim``, with a copy of the design file that lists
only the workload, random_load and both_resets runs) on the synthesized and final netlists of
commit 728f384 at both levels. The RTL is that of the freeze and did not change.

Cause and change
================

The throughput target counts one row in eight decoded again, 32 rows a frame, but the workload
run decoded 6 rows a frame again, and the re-decode time at 32 rows was derived, not measured.
Random rows with 4 errors cannot give 32 such rows, because their stage symbols reach the outer
decoder as 256 unreliable bits against 248 independent checks.

The workload case is now built for the load. In each of its six frames, 8 random local rows of
every partition carry 4 errors whose own S7 is zero and which the first pass does not correct,
so each fails its first pass with its true stage symbol. The frames are decoded with magnitude 1
for a failed row (CFG_RELIABILITY 0x1537, offset 1), which the testbench writes before the first
frame. The generator stops unless every frame decodes, every row is delivered correctly and at
least 8 rows of every partition are decoded again and corrected. The former workload frames are
kept, byte for byte, as the case and run random_load, and the six runs that used them now read
that case. The workload run prints FIGURE redecoded_rows, the fewest rows in any frame that
egress marks as decoded again (tuser bit 4). random_load prints its period and count as plain
lines, so that sign-off takes bench_frame_cycles from the workload alone.

Sign-off allows at most twelve bench runs (a thirteenth failed the design check with "13 runs
(at most 12)"), so the scan shift run was folded into both_resets, which now ends with the same
shift and both resets after its frames.

``make lanes-check`` now builds the testbench at 16, 32 and 64 lanes with a probe bound into the
frame scheduler (tb/garut_schedule_probe.sv, outside the sign-off bench, which may not reach
into the design) and runs redecode, workload and random_load at each. It builds without the
compiler's optimization, which takes about a minute a width instead of four.

Results
=======

::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 76 s
    figures: bench_frame_cycles=977 bench_redecoded_rows=32 bench_lanes=32 bench_pass_cycles=2
    SIGNOFF PARTIAL garut_ecc (not signed off): 2 passed; not applicable: lock; ...

    lanes 32, workload: FIGURE frame_cycles 977
    lanes 32, workload: FIGURE redecoded_rows 32
    lanes 32, workload: layers 849 to 850 cycles over 6 frames
    lanes 32, workload: check passes 120 to 120 cycles over 6 frames
    lanes 32, workload: outer decode 969 to 970 cycles over 6 frames
    lanes 32, workload: re-decode 162 to 172 cycles over 6 frames
    lanes 32, workload: egress 266 to 266 cycles over 6 frames

garut_row_lane gives the same figures. With the goals evaluated as well, frame_cycles_at_32_lanes
is 977 (at most 1,024) and bench_redecoded_rows 32 (at least 32).

The "before" column is the random load of 6 rows of 4 errors a frame, which the workload ran
until now. Its 16- and 64-lane periods and its re-decode times come from the random_load run of
the new lanes check, since the old one ran only the redecode case. The lanes check's time before
is that of run 06, at 16 and 64 lanes only.

===================================  ==================  ====================
Figure                               Before, random      After, one in eight
===================================  ==================  ====================
fewest rows decoded again a frame    6                   32
re-decode, command to end            137 to 153 cycles   162 to 172 cycles
frame period, 16 lanes               1,562               1,553
frame period, 32 lanes               986                 977
frame period, 64 lanes               992                 1,049
bench simulation, all runs           3.6 and 4.2 s       4.0 to 4.5 s
bench check with its build           76 and 80 s         76 to 79 s
four-state runs, sum of 12           13.1 s              12.6 s
lanes check, 4 threads               about 4.5 min       3.1 min
===================================  ==================  ====================

At 32 lanes the outer decode sets the period and the re-decode overlaps the next frame's outer
decode, so the heavier load does not slow the frames. The period moved from 986 to 977 because
it is the outer decode's 970 cycles plus the difference between consecutive re-decode times,
which vary less when every partition decodes 8 rows again. The re-decode has about 45 cycles
left before the next frame's ingest would run into the check passes' pause.

At 64 lanes the outer decode takes 682 cycles, and the period is set by the two row buffers,
each held through ingest with the other frame's pause of about 260 cycles, outer decode,
re-decode and egress, about 1,730 cycles. Frames leave alternately 673 to 685 and 1,046 to
1,049 cycles apart, so the longest interval passes 1,024 although the mean is about 865. This
was already so with the random load (992) and is not checked by sign-off, which runs at 32.

The bench's simulation times come from two sign-off runs before and four after, and vary by
about 15% between calls. The change adds about 0.3 s a replay, the random_load run, since the
scan shift it gives up took 0.01 s.

The four-state runs pass, all twelve. The times above are each run's compile and run added up;
the script as a whole took 11.8 s before and 15.7 s after, which is within its variation from
one call to the next. The workload, random_load and both_resets runs took 0.8, 0.8 and 0.5 s.
The gate-level simulation of these three runs passes at both levels from three random starts
and from all ones (201 s at the top, 318 s at the partition, 4 threads).

Checks seen to fail
===================

- The generator, with the reset configuration for the workload, stops with "workload: frame 0
  does not decode". With every second built row left without errors it stops with "frame 0
  decodes 4 rows of partition 0 again, fewer than 8", and with a wrong fourth location with
  "errors at (47, 61, 69, 156) change S7".
- The workload run of the sign-off build on the random_load frames prints FIGURE
  redecoded_rows 6, below the goal of at least 32.
- The lanes check, with one tuser bit of the workload case's expected rows changed, reports the
  workload run as failed at 32 and 64 lanes and exits 1 (the file was restored too early for
  the 16-lane run to see the change).
- The model's tests, with the workload's configuration line set to the reset value, fail the
  case comparison and the test that the workload decodes one row in eight again.

Not run
=======

Coverage and mutants were not run. The RTL did not change, so the draw is the same, and every
run's stimulus is still there (random_load repeats the former workload, both_resets ends with
the former scan shift run), so no mutant that was caught should survive. The power figure of
the next full sign-off comes from the workload run, whose activity changed, so its recorded
power may move by more than the record check's 2%.
