=============
Design review
=============

The plan of garut-ecc was reviewed before design work began. The review read the plan against
the statement of work and worked concrete cases through it in ordinary operation, at its
limits, through errors, resets and mode changes, and against the area, pin, timing and power
budgets. A fault was recorded only where a case showed it. Findings R15 to R19 came from a
second pass over the plan after the first fixes were made, R20 to R25 from a review of the
signed-off design, its runs and its documents before the release, R26 to R29 from a reading of
release 1.0 as it was handed off, R30 from a review of the change of release 1.1, R31 and R32
from a reading of release 1.1 as it was handed off, S1 to S6 from a review of the plan's
1.1 GHz grade, R33 from a reading of release 1.2 as it was handed off, P1 to P5 from a
review of the plan's low-power revision, R34 to R36 from a reading of release 1.3 as it was
handed off, E1 to E4 from a review of the plan's ECO 2, and F1 to F5 from a simulation of
release 1.3 with ECO 2's change against the interface description, the specification and the
integration notes. ECO 2's metal-only layout gave way to release 1.4's top, laid out again, so
E3 and E4 concern that layout alone.

The plan was changed as the fix column says, and the specification and the interface
description carry the result. The last two columns name the test or run that must show each fix
and how far it has come. A serious finding breaks a function or misses a target. A minor one
leaves a target unmeasured or its margin unproven.

Testbench runs are runs of tb/garut_ecc_tb.sv with the plusarg shown. The slice assertions are
those of the min-sum slice's RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A row's 8 stage bits fall in 8 different posterior words. Loading the next frame's
       posteriors as its rows arrive needs about 1.6 masked writes a cycle on the write port
       that the running decode also uses, which stretches ingest to about 1,600 cycles.
     - serious
     - A staging register of 32 rows assembles whole words, so a partition writes 16 full
       words a frame in cycles that the decode leaves free. The decode always has priority on
       the port.
     - ``+test=workload`` with frames back to back, FIGURE frame_cycles at most 1,024. Slice
       assertion that a decode write is never displaced.
     - Fixed. The workload run passes at 977 cycles a frame with 32 rows a frame decoded again
       (R20); both assertions hold in every run.
   * - R2
     - The re-decode took the corrected stage symbol as S7. A row with errors at bits 16, 34,
       65 and 145 and stage symbol 0x1F has a raw S7 of 0xE5. Given 0x1F the t = 4 locator
       finds no roots, and given 0xE5 XOR 0x1F it finds all four.
     - serious
     - The re-decode takes S7 of the raw row XOR the decided stage symbol, which is S7 of the
       error pattern alone.
     - Model test of that row in tests/model. ``+test=redecode`` with 4-error rows whose
       stage symbol the outer code corrects.
     - Fixed. The model test and the redecode run pass.
   * - R3
     - The row record kept only the outcome and the stage symbol. A row with errors at bits 40
       and 100, corrected in the first pass and not decoded again, left egress with both bits
       wrong.
     - serious
     - The record keeps up to 4 error locations, a re-decode replaces them, and egress flips
       them.
     - ``+test=workload`` and ``+test=redecode`` with 1 to 3 errors in rows that are not
       decoded again, egress compared bit for bit.
     - Fixed. The workload and redecode runs pass bit for bit.
   * - R4
     - The flag banks alternate by frame, so frame N + 2's reports overwrite frame N's flags
       while software reads them. Under load the window is 0 to about 320 register-clock
       cycles, against the 256 reads that a bank needs.
     - serious
     - Every flag word carries its frame number, LAST_FRAME gives the last complete frame and
       the validity window is specified. CTRL.hold keeps a frame from starting until
       software has released the bank that it would reuse.
     - ``+test=flags`` reads flags under back-to-back frames, checks frame numbers and
       contents, and uses the hold bit.
     - Fixed. The flags run passes.
   * - R5
     - The register that took reg_clk_en was reset by rst_n, so reg_clk stopped during a core
       reset. With both resets released together, the register domain saw no clock edge in
       reset and the AXI4-Lite outputs left reset unknown.
     - serious
     - The clock gate's enable comes straight from reg_clk_en with no reset on its path.
       reg_clk_en must toggle whenever clk runs.
     - ``+test=both_resets`` releases both resets together and pulses reg_rst_n while rst_n
       is low. Sign-off netlist simulation from random start states.
     - Fixed. The both_resets run passes on the RTL, and sign-off's netlist runs pass on the
       synthesized and final netlists of both levels from three random starts and all ones.
   * - R6
     - With reg_clk_en registered, reg_clk rose one core cycle after the master's clock. The
       AXI4-Lite outputs then had 100 ps against their 900 ps output delay, while the
       divide-by-2 generated clock showed 1.1 ns of slack.
     - serious
     - No register on the enable path. The edge rule is specified: reg_clk rises at the end
       of a core cycle in which reg_clk_en is high.
     - ``+test=axil``, whose AXI4-Lite agent runs from its own gate on reg_clk_en and asserts
       that the s_axil outputs change only at that edge. Clock-gating check in sign-off
       timing.
     - Fixed. The axil run's edge assertion passes, and sign-off's timing of both levels, clock
       gating included, passes.
   * - R7
     - reg_clk samples every other core edge, so a one-cycle frame-done pulse could be missed
       with no interrupt, and a clear lasting one register cycle acted twice in the core.
     - serious
     - Counters and interrupt causes are kept on clk and read as levels. A register write
       that starts an action reaches the core as one core-cycle pulse.
     - ``+test=workload`` with outcomes from the four partitions in consecutive cycles, exact
       counters and an interrupt for every frame. ``+test=axil`` with a clear that acts once.
     - Fixed. The axil and workload runs pass. A clear acting twice cannot be told at the ports
       from one acting a cycle later, so that case is checked only within a window.
   * - R8
     - The pass-through stages were core registers, so rst_n alone replaced another channel's
       write data with zeros for as long as it was low.
     - serious
     - The two stages have no reset and belong to neither reset domain.
     - Every testbench run checks pass_out against pass_in of two cycles earlier in every
       cycle, including ``+test=core_reset``, ``+test=reg_reset`` and ``+test=both_resets``.
     - Fixed. The check passes in every run.
   * - R9
     - Four 1R1W macros of 8.36 x 28 um in one column need 112 um in a partition about
       89 um tall.
     - serious
     - Two columns of two macros beside the row buffers, one column mirrored so that both pin
       edges face the lanes.
     - Partition floorplan script. CI floorplan check (scripts/check_floorplan.py) on
       positions, orientation and legal placement.
     - Fixed. The partition floorplan script places them so and the CI floorplan check passes.
   * - R10
     - With the check-state macros at the spine's centre, about 1,190 wires crossed a cut
       that offered about 1,090 tracks (375 on M4 beside a 28 um macro and 718 on M6).
     - serious
     - No macro stands between a pair's loop pins and the merge. The check state moves to the
       east end and the row flags to the west end. The bus plan counts the tracks at every
       cut and sets the spine's height.
     - Global route of the top with no overflow. Track table of the bus plan.
     - Fixed in the floorplan. The final top's global route leaves 3 gcell edges one track
       each over the adjusted capacity (none short of real tracks) and routes with no
       violation. Its centre cut carries 1,210 wires, 956 of them on M4 and M6 (77% of the
       usable tracks) and 254 on M2, about a fifth more than the plan's estimate.
   * - R11
     - The plan capped LANES at 32, against the accepted range of 16 to 64.
     - serious
     - LANES of 16, 32 and 64 are supported, with six posterior macros a partition at 64.
       The 29 macros and the floorplan are for 32.
     - Elaboration and a short testbench run at each of the three widths.
     - Fixed. Elaboration and the redecode run pass at 16 and 64; 32 is the bench's own width.
   * - R12
     - At about 1.5 W/mm² with one source per bump, the top drops about 2.5% and a partition
       about 0.2%, against a split of 2.2% and 0.8%.
     - minor
     - The 3% limit is split as 0.5% in a partition and 2.5% at the top, with a bump for
       each rail every 50 um.
     - Sign-off static IR drop (ir) at both levels, with sources at the bump points.
     - Fixed. Sign-off's static drop is 0.40% in the partition and 2.19% at the top.
   * - R13
     - No run measured the outer loop's latency, which the deliverables require from the
       final netlists.
     - minor
     - The project's netlist simulation measures both fixed latencies.
     - Netlist simulation script: the loop in at most 6 cycles and the pass-through in
       exactly 2, on the final netlists.
     - Fixed. The final netlists give the loop in 6 cycles in all four partitions and the
       pass-through in 2 (``make sim-checks``).
   * - R14
     - A single configuration copy taken at frame start changed the offset under the
       previous frame's remaining layers.
     - minor
     - The configuration travels with its frame, so two copies exist while two frames are in
       flight.
     - ``+test=config`` writes the configuration while a frame decodes and checks that frame
       against the old values.
     - Fixed. The config run passes.
   * - R15
     - At full rate a row reaches a partition every 5 cycles, so the next row overwrites the
       filled 32-row staging register 5 cycles later. Draining its 8 words takes at least 8
       cycles, and longer while the decode holds the write port.
     - serious
     - Two staging registers take rows in turn, and each has 160 cycles to drain its 8
       words.
     - Slice assertion that a staging register is never refilled before it is drained.
       ``+test=workload``.
     - Fixed. The staging assertion holds and the workload run passes.
   * - R16
     - The re-decode and the first pass need the same row decoder, which the first pass
       keeps fully loaded at full rate, and nothing arbitrated between them. row_in has no
       ready, so a row of the next frame could be lost.
     - serious
     - The frame scheduler pauses ingest at a 5-beat group boundary, waits until every
       first-pass pipeline is empty, runs the re-decode and then resumes ingest.
     - ``+test=workload`` at full ingest rate.
     - Fixed. The workload run passes with frames back to back.
   * - R17
     - A failed outer decode went unnoticed, and the re-decode then marked wrongly decoded
       rows as corrected. With 32 failed rows, 256 stage bits are unknown against a rank of
       at most 253, so the outer code cannot recover them.
     - serious
     - A final check pass evaluates all 256 checks. If any fails, the frame is marked failed,
       no row is decoded again and every row keeps its first-pass result. A re-decode that
       fails marks its row failed.
     - ``+test=outer_fail``.
     - Fixed. The outer_fail run passes.
   * - R18
     - rst_n alone during a row-flag read left the read unanswered and hung the AXI4-Lite
       bus. reg_rst_n alone could pair the core's late answer with the next read.
     - serious
     - The core reset is held on clk until the register domain has seen it, and a pending
       flag read then ends with SLVERR. reg_rst_n cancels the answer that the core owes.
     - ``+test=core_reset`` and ``+test=reg_reset``, each with a flag read in flight.
     - Fixed. The core_reset and reg_reset runs pass.
   * - R19
     - Ingress had no rule for tlast, so a core reset in mid-frame could shift the framing
       of every later frame.
     - serious
     - A tlast before beat 320 drops the partial frame. Beat 320 without tlast drops the
       frame and every beat up to and including the next tlast.
     - ``+test=framing`` and ``+test=core_reset``.
     - Fixed. The framing and core_reset runs pass.
   * - R20
     - The throughput target holds at one row in eight decoded twice, 32 rows a frame, but the
       workload run decoded 6 rows a frame again and the re-decode time at 32 rows was derived
       (about 190 cycles), not measured. The ingest pause grows with that time.
     - serious
     - The workload's frames are built so that at least 32 rows of each are decoded again and
       every frame still decodes (Testbench cases, workload). The run prints FIGURE
       redecoded_rows, which a goal holds at 32 or more. The run with random errors stays as
       ``+test=random_load``.
     - ``+test=workload``, FIGURE frame_cycles and redecoded_rows; the LANES check at 16,
       32 and 64 lanes.
     - Fixed at 32 lanes. The workload run gives FIGURE redecoded_rows 32 and frame_cycles 977.
       Open at 64 lanes, where the row buffers set the period and the longest interval is
       1,049 cycles (specification, Sizing).
   * - R21
     - The outline derived at RTL freeze was not held by a goal, so a later layout could grow
       without a failing check.
     - minor
     - Goals on die_area_um2 of 17,770 um2 (partition) and 92,700 um2 (top).
     - Sign-off goals of both levels.
     - Fixed. The goals pass in the release run.
   * - R22
     - Six mutants survived the testbench and were only reasoned to change no port: partition
       26, 101 and 102, top 24, 99 and 109.
     - serious
     - Each is killed by a test, or a formal run shows that no port sequence tells it from the
       design, with its depth and its assumptions.
     - ``make mutant-proofs``, the mutants check of both levels.
     - Five proved: partition 26, 101 (under one input assumption, checked in simulation since
       R27) and 102, top 24 and 109 change no port of their module. Top 99 differs only in flag
       words that the interface description gives no result, and stays a survivor.
   * - R23
     - The config run's marginal frames, which catch the former survivors top 93 and
       partition 25, were found by trying seeds, and other seeds find none. A change of the
       model or the cases could lose the catch silently.
     - minor
     - The derivation checks the property that makes each frame catch and fails the run
       without it.
     - ``+test=config``, seen to fail on a frame without the property.
     - Fixed. The config run passes, seeds 1001 to 1030 all find both frames, and a search with
       no erased row in partition 2 fails the run.
   * - R24
     - Every call of the flow's final step merged the partition's GDS again, so the file that
       the partition's sign-off run had read changed its bytes, and the top's check of levels
       failed until the top's GDS was merged again. Built from an empty folder, the committed
       scripts also gave another partition than the signed-off one, whose floorplan predated
       the setting that holds scan_en at 0, and that partition failed the slew limit on 19 SE
       pins.
     - serious
     - The merge runs only when the final DEF has changed. scan_en is free until the clock
       tree and held at 0 from the post-tree repair on, as the signed-off layouts were built,
       and the sign-off targets make their log folder. One ``make signoff`` from a clean
       checkout then rebuilds the signed-off layouts byte for byte.
     - The release run, ``make signoff`` from a clean clone.
     - Fixed. The release run (run 14) from a clean clone rebuilt the layouts of run 11 byte for
       byte and gave SIGNOFF PASS at both levels.
   * - R25
     - The integration notes still said that no hand-off view was built and no power or
       IR-drop figure was measured, and CI ran no coverage.
     - minor
     - Documents brought up to the release run, each figure naming its run. CI's function
       steps run coverage.
     - Release run; CI.
     - Fixed.
   * - R26
     - The README named release 1.0 by a tag, but the handed-off repository holds no tag, so the
       name pointed at nothing that a user receives.
     - minor
     - Releases are named by their commit alone, and the README says that tags are not kept.
     - README.
     - Fixed.
   * - R27
     - The proof of partition mutant 101 assumes that the syndrome into the t = 4 locator holds
       for one cycle after a search starts, and nothing checked that assumption, so the proof
       could rest on a false premise.
     - serious
     - A checker bound to every t = 4 locator fails the run when syndrome_5 changes in the cycle
       after a start, and counts its checks. Sign-off's own bench runs cannot carry it, because
       its design check bars a bench that reaches inside the design, so it runs in the project's
       simulations: the four-state runs of all twelve bench runs (the partition's bench is the
       top's bench seen through one partition), the runs at 16, 32 and 64 lanes and the unit
       decoder bench.
     - ``make sim-four-state`` (in ``make signoff``), ``make lanes-check`` (in CI),
       ``make bench-check-negative``, which sees it fail on a copy whose syndrome moves in that
       cycle.
     - Fixed. Every run reaches the check (192 checks in workload, 2 to 40 in the others), and
       none fails.
   * - R28
     - ``make mutant-proofs`` ran outside ``make signoff``, so the claim that five survivors are
       proved rested on a separate run.
     - minor
     - ``make signoff`` runs the proofs, and their failure fails it.
     - ``make signoff``.
     - Fixed.
   * - R29
     - The top's power in runs/signoff.csv was written by hand as the sum of two runs' figures,
       so one recorded figure was not one that a run had printed.
     - minor
     - Every configuration's figures are recorded by one full run without the release bars and
       with ``--record``.
     - Runs with ``--record`` of garut_row_lane, garut_ecc and garut_ecc-eco1 (run 15).
     - Fixed.
   * - R30
     - FRAME_FLIPS (release 1.1) must read the same in every order of events at its edges: a read
       in the cycle of a frame's last beat, a core reset in mid-egress, a register reset or a
       counter clear after a frame, a held m_axis_tready, a frame dropped for framing. The ECO
       that adds it may change no released cell, and sign-off's equivalence compares a gated
       register's input also where its clock gate is shut, so a read entry that differs from the
       resynthesized netlist there fails even though no read can see it.
     - serious
     - The interface description gives the outcome of each case. The ECO's read entry changes
       the read-data registers' inputs only in a register read of word 0x011, and its new
       registers hang on leaves of the released clock tree near the mean arrival.
     - The ECO's bench patch (every frame of six runs, core_reset, reg_reset, both_resets, axil),
       ``make eco-bench-negative``, the ECO configuration's sign-off (frozen, equiv, rtl, gatesim).
     - Fixed.
   * - R31
     - The ECO stage started its layout session with the layout tool's own command-line options
       in scripts/eco.mk, outside tools/, so a change of tool would have had to edit a flow
       file beside the tool's make include.
     - minor
     - The stage calls ``layout_script`` of tools/tools.mk, which now takes the thread count, so
       the ECO keeps its pinned 8 threads. A search of every tracked file outside tools/ for the
       four tools' names and options finds only the partition's picture, which OpenROAD's own
       viewer draws.
     - Release 1.2 run (run 22), which rebuilt ECO 1's DEF through the new call byte for byte.
     - Fixed.
   * - R32
     - The first comment of scripts/ci.sh said that CI runs two parallel groups, where it ran
       three.
     - minor
     - The comment counts the groups, now four with the grade's.
     - CI dry run from a clean clone.
     - Fixed.
   * - S1
     - The worst path, m_axis_tready through the egress credit count to an egress clock gate's
       enable, reads +81.6 ps at the top and +45.6 ps flat at 1,000 ps. With its 500 ps input
       delay kept, the window falls from 470 to 379 ps, so about -9 ps and -45 ps at 909 ps. No
       means of the plan touched it.
     - serious
     - Synthesis and every stage at 909 ps (run 18) left the path at FRAME_FLIPS's clock gates,
       +17.7 ps at the top and +3.1 ps flat. Data enables in place of the gates of the 190
       registers loaded from tready (run 19) gave +24.0 ps at the top but -10.2 ps flat, since
       the enable then fans out to all of them, and were dropped. FRAME_FLIPS's registers and
       gates placed in the strip beside the pin (run 20) took the gates to +26.3 ps flat. No RTL
       patch was needed.
     - The grade's top sign-off and flat timing at 909 ps; runs 18 to 21 in
       runs/17_grade.rst.
     - Fixed. The path reads +21.5 ps at the top (to FRAME_FLIPS.running_max[2]) and +4.2 ps
       flat; the gates +28.0 ps flat.
   * - S2
     - Moving the top's flops ahead of every partition to fix scan_in would end the chains at
       u_lane3's scan_out, 330 um from the west pins, which read -88 ps at 1,000 ps (run 05).
       Only the scan_in to u_lane0 hop fails (+87 ps flat, about -4 ps at 909).
     - serious
     - Each chain k passes one top flop on clk nearest to scan_in[k] before u_lane0, and the
       top's segment stays at the end. Sign-off's equivalence holds u_lane0's scan_in pins at
       0, which the partition reads only in shift. No exception.
     - Flat timing of scan_in and scan_out in func mode at 909 ps (``make grade-layout-checks``);
       the scan flush of every chain of the grade's netlists with the head checked
       (``make grade-sim-checks``).
     - Fixed. scan_in to the head flops +19.5 ps in the top's sign-off and +2.5 ps flat (the
       grade's least setup slack in both), the hops between partitions +137.5 ps flat, scan_out
       +74.2 ps in the top's sign-off. Every chain flushes, 8 heads of one flop each, 8.2 to
       35.2 um from their pins.
   * - S3
     - reg_clk is modelled with the gate's own edge list (high for half a core cycle), not as a
       divide-by-2; at 909 ps its high phase is 454.5 ps.
     - minor
     - The edge list stays and follows CLK_PERIOD: 1,818 ps with a high phase of 454.5 ps.
     - The grade's sign-off timing in func mode and flat timing, reg_clk paths included.
     - Fixed. reg_clk's worst paths read +158.7 ps of setup and +11.7 ps of hold flat.
   * - S4
     - The outer loop already takes 6 of its 6 cycles, so a station added by retiming on the
       partial or merged buses makes 7.
     - minor
     - No retiming and no RTL patch; every port keeps its cycles.
     - Latency simulation of the grade's final netlists (``make grade-sim-checks``).
     - Fixed. Loop 6 cycles in all four partitions, pass-through 2.
   * - S5
     - With only five groups re-split, a 650/259 split for the rest fails scan_out (285 ps
       inside), status (265) and row_read (261).
     - minor
     - All fourteen groups are set from the recorded figures (630 to 640 ps for the buses, 580 to
       600 ps for the rest), and the scan groups after the chains were stitched again.
     - The grade's partition sign-off and its budgets table (port budgets of the row-lane
       partition, 1.1 GHz grade).
     - Fixed. Every inside figure is positive, the least +24.4 ps (row_in, merged); outside only
       scan_in is negative, -15.2 ps, and reads +137.5 ps flat.
   * - S6
     - The report group's small margin in the split view was put down to the shared clock path,
       but outputs get that credit. It comes from worst figures on different pins and the
       layout session's reading of output delays, about 40 ps worse than sign-off.
     - minor
     - The plan judges report by sign-off's figures and flat timing.
     - The grade's budgets table, flat column.
     - Fixed. report reads +108.7 ps flat, +39.5 ps inside in the layout session and passes in
       the partition's sign-off.
   * - R33
     - No release carries spare cells, so every fix after a release so far has needed new base
       layers.
     - minor
     - The low-power revision places groups of spare gates and scan flops in the base layers of
       both levels, about 1% of each level's cells (doc/spare_cells.rst).
     - The revision's layouts (run 25) and their spare-cell check (``make check-spares-lane``,
       ``check-spares-top``), the release 1.3 run (run 28).
     - Fixed. 30 groups, 360 cells in the partition, farthest point 16.8 um from a group; 26
       groups, 312 cells along the top's spine.
   * - P1
     - Both levels' clock-tree hooks take the memory clock pins off the clock and join them to a
       register leaf whose root is the old net. Behind a gate the old net is the gate's output,
       with no register leaf, so the top's hook stops, and the partition's leaves a gate of the
       smallest size driving the 25 fF pin alone: about 200 ps of slew at TT, and the memory edge
       about 165 ps after the registers' mean at SS.
     - serious
     - The gates are part of both hooks (flow/scripts/memory_gates.tcl): each is taken off the
       clock before the tree, stands beside its memory after it, is clocked from a net of the
       register tree above the leaves, and drives its pin through a buffer of its own; rclk and
       wclk have a gate and a buffer each. At the top the revision's hook replaces the release's
       memory hook, whose root trace a gate would stop.
     - Both levels' sign-off clocks and timing checks; the memory clock pins' arrival against
       the registers' mean and their slew, before and after (``make lp-memory-clocks``, run
       record 23 to 25).
     - Fixed. Partition in run 25: memory clock pins -10.6 to +22.2 ps from the mean at SS
       (release 1.1 -20.2 to +20.8 ps), slew 78.6 to 80.2 ps at SS (release 1.1 up to 149.2 ps);
       clocks and slack pass at both levels.
   * - P2
     - A spare flop with a tied clock is an unclocked register, and its D, SI and SE are
       unconstrained endpoints, so sign-off's constrained check and CI's flow check fail at both
       levels.
     - serious
     - Spare flops join the clock port's net when they are placed, so that the tree builder gives
       them a leaf beside them, and D, SI and SE are tied. They stay off the scan chains.
     - Both levels' constrained and clocks checks, and CI's flow check of the revision's placed
       partition (``make lp-place-lane``), with the spares in.
     - Fixed. constrained and clocks pass at both levels in run 25; the flow check finds no
       unclocked register and eight chains of 845 flops with the 60 spare flops off them.
   * - P3
     - The top's saving was taken at the partition's duties. The top's own activity shows
       check-state reads in 4.3% and writes in 5.7% of cycles and row-flag access in 12.8%, so
       gating saves about 20.0 mW there, not 8.
     - minor
     - Corrected in the plan. Memory clock gating alone gave 30.28 mW in the partition (run 23);
       register clock gates on the min-sum pipeline and the wide input registers took it to
       29.32 mW (run 24).
     - The revision's power record, by part, before and after each means (run record 23 to 25,
       ``scripts/power_breakdown.py``).
     - Fixed. Partition 29.45 mW with spares (goal 31.0 mW).
   * - P4
     - The plan said the posterior and check-state reads lie on the outer loop and their enables
       may not be delayed. The check-state memory is outside the loop, phase 2's posterior reads
       start only after the merge ends, and every memory enable is a register output or one or
       two gates after one.
     - minor
     - Hazard struck; P1 stands in its place.
     - The gate enables' setup in both levels' sign-off timing.
     - Fixed. Sign-off's slack check, clock-gating setup included, passes at both levels in run
       25; the outer loop stays at 6 cycles and the pass-through at 2 on the final netlists.
   * - P5
     - The requirements say that every cell serves the function and put logic added to reach a
       size out of scope. Spare cells serve no present function.
     - minor
     - Spare cells are the base layers' reserve for a later metal-only fix, about 1% of cells,
       not logic added to reach a size, and the cell counts give them apart.
     - The README's and the integration notes' cell counts, with the spares apart.
     - Fixed. Partition 34,999 placed cells of which 360 spares; the top's in the README.
   * - R34
     - CI's dry run took 2,266 s, nearly twice its 20 minutes: five groups of 7 threads ran side by
       side on 15 cores.
     - minor
     - CI's groups share the cores that ``nproc`` gives, and its steps are grouped and ordered by
       their measured times (runs/30_ci_time.rst).
     - A dry run of ``.ci/run`` from a clean clone with an empty HOME, ECO 2's configuration in
       (run 30), and release 1.4's in its place (run 31's record).
     - Fixed. 21 of 21 steps pass in 1,059 s on 05cfbea and 993 s on 6d14d68 with the machine
       otherwise idle; 1,537 s with a sign-off run beside it. With release 1.4's configuration,
       21 of 21 in 1,200 s on 7a808c3, with a release attempt beside it for its first minutes,
       and 1,161 s on 7b7873e with the machine otherwise idle.
   * - R35
     - Release 1.3's run started from a clone without the project's lock beside it, so six of its
       seven configurations compared the lock only after the run.
     - minor
     - Release 1.4's run starts from a clone with the lock beside it.
     - The release 1.4 run, every configuration's lock check inside it.
     - Fixed. Run 31 started from a clone with the lock beside it; garut_row_lane-lp and
       garut_ecc-r14 each compared it, 2 of 2.
   * - R36
     - The revision's picture does not show its spare cells.
     - minor
     - The revision's picture draws them with a legend entry, and ECO 2's picture marks the
       spares it used and its wires (doc/images/garut_ecc_lp.png, garut_ecc_eco2.png).
     - ``make image-lp``, ``image-eco2``.
     - Fixed.
   * - E1
     - The first plan counted a counter event that meets a COUNTER_CLEAR pulse. No port sequence
       tells that from release 1.3 with the clear one cycle earlier, so the change bought
       nothing.
     - serious
     - The change is the interrupt cause ROW_FAILED, bit 3 of IRQ_STATUS and IRQ_ENABLE, set when
       a failed row is accepted at egress (interface description, Interrupt causes).
     - The patched bench on the ECO'd netlist (sign-off's gatesim, run 29) and the same bench on
       release 1.3's RTL (``make eco2-bench-negative``).
     - Fixed. gatesim 24 of 24 on the ECO'd netlist in run 29; release 1.3's RTL fails the
       outer_fail run (IRQ_STATUS reads 0x3 where 0xB is due).
   * - E2
     - The bench took a counter value anywhere in a window around a clear, so release 1.3 and a
       mutant of the new term passed it, and the core-reset term was never exercised.
     - serious
     - The bench meets each case at an exact core edge and checks that it met it: the cause set
       by a failed row in mid-traffic in a frame whose outer decode fails and in one that
       succeeds, a clearing write that meets a new failed row, each domain reset alone with the
       cause set, and IRQ_STATUS and IRQ_ENABLE read in the first cycle after each reset.
     - The ECO's bench runs, its mutant check, and ``make eco2-bench-negative`` on release 1.3's
       RTL and 14 wrong copies (tests/row_failed).
     - Fixed. Bench 15 of 15 and mutants 28 of 30 / 18 of 20 in run 29, none drawn in the
       change's logic surviving; the negative target fails release 1.3 and all 14 copies, each
       for its own reason.
   * - E3
     - Mapped onto the groups' cells, the first change needed 11 inverters where a group has 2,
       so six groups, reaching beyond 40 um.
     - minor
     - The mapping counts gates in the polarities that the netlist offers, joins terms that are
       never true together with XOR2s, and uses AOI22s with paired pins as NOR2s
       (eco/row_failed_gates.txt, flow/scripts/eco2_map.py).
     - Run 29's record with the mapping and its distances; the spare-cell check with used and
       free spares (``make check-spares-eco2``).
     - Fixed. 27 spares in four groups (1, 13, 14, 15), at most 41.7 um from the logic they join;
       259 spares left free.
   * - E4
     - The plan routed the ECO's nets on M1 to M7, where M1 holds rails and cell pins.
     - minor
     - ECO nets are routed on M2 to M7, the release's signal layers.
     - DRC and LVS of the ECO's sign-off run.
     - Fixed. DRC 3 of 3 and LVS 7 of 7 in run 29, router violations 0, no M1 wire.
   * - F1
     - rst_n low at a single clk edge during egress: the top leaves reset a cycle before the
       partitions, which register the reset once more, and takes their outputs of the cancelled
       frame. A row of the lost frame leaves 4 to 5 cycles later, and every later frame ends one
       row early.
     - serious
     - The core reset lasts two cycles at least, so the partitions are in reset at the top's last
       reset edge (r14/port_faults.patch, garut_core_reset). Every partition output reaches the
       top through that window.
     - Testbench run core_reset,short_reset (one-edge resets at egress rows 10, 77, 144 and 210,
       in mid-ingest, in the outer decode and idle), ``make r14-bench-negative``.
     - Fixed in release 1.4. The RTL as delivered fails short_reset (a beat 4 cycles after the
       reset), and so does the copy without this mend.
   * - F2
     - A frame of one beat raises frame_start and frame_dropped in one cycle; the scheduler's slot
       takes the start, stays in ingest, and s_axis_tready stays low until rst_n. The last beat
       of a frame after a core reset does the same.
     - serious
     - A drop wins over a start in the slot state. No other pair of ingress events meets in one
       cycle: a start and a frame's end or a pause need two accepted beats or a ready low.
     - Testbench run framing,one_beat (from idle, after a whole frame, and the last beat left by
       a 3-edge and a 1-edge core reset), ``make r14-bench-negative``.
     - Fixed in release 1.4. The RTL as delivered and the copy without this mend take none of the
       next frame's 320 beats within 1,000 cycles.
   * - F3
     - rst_n clears bank_complete, from which the row flags add the frame-failed bit at read time,
       so the flag words of a failed frame lose bit 21 while their contents stay.
     - minor
     - bank_complete keeps its value through a core reset, as the words do.
     - Testbench run flags,failed_flags (256 words read before and after core resets of 2, 3 and
       4 edges), ``make r14-bench-negative``.
     - Fixed in release 1.4. The RTL as delivered reads 00004949 where 00204949 is due.
   * - F4
     - The re-decode waits for the ingress to pause, which it did only at a 5-beat group boundary,
       so an upstream that stops inside a group of the next frame holds the frame before from
       completing, and an upstream that waits on the engine's output deadlocks.
     - serious
     - With a pause requested, s_axis_tready falls after any cycle that takes no beat, at any
       place in a group, and the pause is granted once ready is low and the first-pass pipelines
       are empty (interface description, Ingress).
     - Testbench run backpressure,group_stop (stops after 1, 7, 13, 49 and 96 beats and at a
       boundary, with a bound on the frame before's completion), ``make r14-bench-negative``.
     - Fixed in release 1.4. The frame before leaves 1,431 to 1,441 cycles after its last beat at
       32 lanes against a bound of 1,589; as delivered it never leaves.
   * - F5
     - The interface description's SLVERR window for flag reads around a core reset contradicts
       the design, and twelve rules that a reader needs are missing (counter and STATUS edges,
       ready-low bounds, flag read time, the flags' validity, unnamed bits, reads during writes,
       a write cut off by reg_rst_n).
     - minor
     - The interface description and the specification state each rule once, as release 1.4
       behaves.
     - A probe bench outside the tree on the mended RTL, for each stated figure (run 31).
     - Fixed. The figures and how each was checked are in run 31's record.
