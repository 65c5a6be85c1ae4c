# garut-ecc

garut-ecc is the error-correction engine of an enterprise SSD controller. It decodes one 4 KB
flash page, a frame of 256 rows of 160 bits, as a generalized concatenated code: every row is a
shortened BCH codeword over GF(2^8) that is first decoded with t = 3, the rows' stage symbols
form a binary quasi-cyclic LDPC code of 4 by 32 circulants of size 64 that is decoded by layered
offset min-sum, and rows whose stage symbol changed are decoded again with t = 4. It is built in
ASAP7 as a top level (garut_ecc) with four copies of a hardened row-lane partition
(garut_row_lane) around a spine of top logic and SRAMs, and sustains one frame per 1,024 core
cycles. Release 1.1 runs at 1.0 GHz, and release 1.2 is a grade of the same block at 1.1 GHz
that drops in where release 1.1 stands. Release 1.3 is a low-power revision at 1.0 GHz with
spare cells that drops in there too. Release 1.4 adds a fourth interrupt cause, ROW_FAILED, to
release 1.3 and mends four faults at the top's ports that releases 1.0 to 1.3 have; its top is
laid out again against release 1.3's partition and drops in where release 1.3 stands.

![routed top level](doc/images/garut_ecc.png)

The routed top level of release 1.1 drawn from its GDS with the four partitions merged in, each partition
with its row-buffer SRAMs and register files along its outer edge and its cells by kind, and
between the pairs the spine with its row-flag SRAMs in the west, its check-state register files
in the east and its logic, flip-flops and bus repeaters between them. The green outline marks
the 264 pass-through wires on M7, which run from the north edge over the channel to their two
stations in the spine and on to the south edge. doc/images/garut_ecc_eco1.png marks where the
ECO of release 1.1 put its cells, and doc/images/garut_ecc_g1100.png shows the 1.1 GHz grade's
top, with FRAME_FLIPS's registers in the strip east of the check-state memories and the
pass-through's output drivers spread over the middle of the spine. doc/images/garut_ecc_lp.png
shows the low-power revision's top with its spare cells, doc/images/garut_ecc_r14.png release
1.4's top with the spare cells of both levels, and doc/images/garut_ecc_eco2.png the spares that
ECO 2, a metal-only form of ROW_FAILED that was not released, put to use and its wires.

## Releases

Releases are named by their commit; tags are not kept.

Release 1.4 is commit 28044cd. It is release 1.3 with the interrupt cause ROW_FAILED, bit 3
of IRQ_STATUS and IRQ_ENABLE, set in the core cycle in which ROWS_FAILED counts a failed row, so
that firmware can start a read retry at once (interface description, Interrupt causes), and with
four faults at the top's ports mended (integration notes, Release 1.4):

- rst_n low at a single clk edge let the partitions' outputs of the lost frame into the top, so
  a row of that frame left egress and every later frame ended one row early. The core reset now
  lasts two cycles at least.
- A frame of one beat stopped ingest until rst_n. A drop now wins over a start in the
  scheduler's slot state.
- rst_n cleared the frame-failed bit of the flag words of a complete frame. It is kept.
- An upstream that stopped inside a 5-beat group of the next frame held the frame before from
  completing. With a pause requested, s_axis_tready now falls after any cycle that takes no beat.

Releases 1.0 to 1.3 have all four faults, and ECO 2's layout (below) has them too. The RTL and
bench changes stand as patches applied after release 1.3's, so rtl/, tb/ and eco/'s earlier
patches stay as they are: eco/row_failed.patch and r14/port_faults.patch for the RTL,
eco/row_failed_bench.patch and r14/port_faults_bench.patch for the bench. Each fault's test runs
after a neighbouring run (core_reset,short_reset, framing,one_beat, flags,failed_flags,
backpressure,group_stop), since sign-off takes at most 12 runs, and `make r14-bench-negative`
shows the four tests failing on the RTL as delivered and each one on the copy without its own
mend (tests/port_faults). The mends change logic deep in the ingress, the scheduler, the row
flags and the core reset, so release 1.4's top is synthesized and laid out again in release
1.3's flow, outline, pins, pin order, macro places, grid and bump plan, against release 1.3's
partition, which is unchanged (`make r14-top`, build/r14). Configuration garut_ecc-r14 keeps
release 1.3's ports, pins, pin order and outline in its [frozen] table and the revision's power
goal of 151.2 mW. From a clean clone with the project's lock beside it and an empty build
folder, `make signoff-r14` with `signoff run --release` built release 1.0's partition,
the revision's partition and top and release 1.4's top, gave SIGNOFF PASS for
garut_row_lane-lp and garut_ecc-r14, and every own check of release 1.4 passed, in 41 minutes
(run 31, runs/31_release_1_4.rst). `make interface-probe` holds the interface description's
figures to release 1.4's RTL, and fails three of them on the RTL as delivered. The
configurations of releases 1.0 to 1.3 are unchanged and `make signoff` still builds them with
release 1.4; they were not signed off again with it.

ECO 2, ROW_FAILED made in metal and vias alone from release 1.3's spare cells (run 29,
runs/29_eco2.rst), was not released: release 1.4's top replaces it. Its stage, checks and
hand-off (scripts/eco2.mk, eco2_checks.mk, eco2_handoff.mk, flow/scripts/eco2_*.py and .tcl,
eco/row_failed_gates.txt) stay in the tree outside the build and CI, and run at commit e41e65e
(`make eco2`, `make signoff-eco2`). On run 31's machine `make eco2` at that commit mapped
the same 27 spares as run 29 but its router left 158 violations, where run 29's left none; that
was not pursued.

Release 1.3 is commit 7e99d99, the low-power revision. It is release 1.1's
function and bench at 1.0 GHz with every memory clock pin behind a clock gate of its own, enabled by its port's
access and forced on by scan_en (lp/memory_clock_gates.patch), the min-sum pipeline and the
partition's wide input registers loaded only with a valid word, so that synthesis gates their
clocks (lp/register_clock_gates.patch), and groups of spare gates and scan flops in the base
layers of both levels for a later metal-only fix (doc/spare_cells.rst). The patches apply to a
copy after ECO 1's, so rtl/, tb/ and eco/ stay as they are. It is laid out in release 1.1's
outline, macro places, pins, pin order, grid, bump plan and layers, in build/lp from the same
scripts (`make lp-lane`, `lp-views`, `lp-top`), and its configurations garut_row_lane-lp and
garut_ecc-lp include the locked limits of their level, add the goal power_mw (31.0 and 151.2
mW, 65% of release 1.1) and keep the ports, pins, pin order and outline of release 1.1's final
DEFs in a [frozen] table. The partition draws 29.4 mW and the top 139.5 mW with its partitions
on the workload, against 47.7 and 232.6 mW in release 1.1 (runs/23_low_power.rst). From a
clean clone with an empty build folder, one `make signoff` with `signoff run --release` rebuilt
all seven layouts byte for byte as their own runs made them and gave SIGNOFF PASS for
all seven configurations, with every own check of the four tops passing, in 3 h 27 min
(run 28, runs/28_release_1_3.rst). The project's lock was not beside that clone when the run started, so six of the seven runs
give lock as not applicable; the revision's top compared it (PASS), and the six others
compared it after the run in the same clone (`signoff run --only lock`, PASS each). Its layouts are those of commit 1873a56; later
commits add proofs that `make signoff` does not run, and documents.

Release 1.2 is commit 7804f91, the 1.1 GHz grade. It is release 1.1's function (release 1.0's
RTL with ECO 1's patch) and bench, synthesized and laid out again with clk at 909 ps in release
1.1's outline, macro places, pins, pin order, grid, bump plan and layers. Its configurations
garut_row_lane-g1100 and garut_ecc-g1100 include the locked limits of their level, add the goal
period_ns at most 0.9091, and keep the ports, pins, pin order and outline of release 1.1's final
DEFs in a [frozen] table, so that sign-off holds the drop-in claim. The grade builds beside the
releases in build/g1100 from the same scripts, with the period of clk as CLK_PERIOD in the
constraints and every stage (runs/17_grade.rst). From a clean clone with an empty build folder,
one `make signoff` with `signoff run --release` rebuilt release 1.0, ECO 1 and the grade, each
final DEF byte for byte as its own run made it, and gave SIGNOFF PASS for all five
configurations, with every own check of the three tops passing, in 2 h 10 min
(runs/22_release_1_2.rst). The clone was started at db7ce62 and fast-forwarded once, before any
top-level sign-off, to 7804f91, which adds only the grade top's recorded figures. The hand-off
holds both grades. Later commits change documents and run records only.

Release 1.1 is commit e73a40a (ECO 1). It adds one read-only register, FRAME_FLIPS at 0x044,
which gives the number of locations flipped over the last frame that left egress and the
largest count in one row (interface description, Frame flips). The register was added by a
functional ECO on the routed top of release 1.0: the RTL and bench of release 1.0 stay as they
are, the change stands in eco/ as patches that make applies to a copy, and a scripted stage on
the release's routed database places 210 new cells in free sites without moving, removing or
resizing a released cell, and routes the 373 nets that the change touches or disturbs
(runs/15_eco1.rst). The partition is release 1.0's. From a clean clone with an empty build
folder, one `make signoff` with `signoff run --release` gave SIGNOFF PASS for garut_row_lane,
for garut_ecc (release 1.0's top, rebuilt byte for byte) and for garut_ecc-eco1 (the ECO'd top,
with its [frozen] check and goals), and every own check of both tops passed
(runs/16_release_1_1.rst, 1 h 30 min of wall time). The hand-off is built from the ECO'd top.
Later commits change documents, run records, the unit benches and CI's steps, none of
them an input of a sign-off run.

Release 1.0 is commit 94a6615: both levels signed off (runs/14_release.rst).

## Targets

| Target | Release 1.1 (1.0 GHz) | Release 1.2, 1.1 GHz grade | Release 1.3, low-power revision (1.0 GHz) | Release 1.4 (run 31) | Run |
|---|---|---|---| --- |---|
| Core clock at SS, 0.63 V, 100 C, setup | 1.0 ns: partition +66.5 ps, top +81.6 ps (release 1.0's top +83.1 ps); flat across both levels +45.6 ps | 909 ps: partition +19.7 ps, top +19.5 ps; flat +2.5 ps | 1.0 ns: partition +48.6 ps, top +74.8 ps; flat +44.5 ps | 1.0 ns: partition release 1.3's, top +73.3 ps; flat +48.2 ps | sign-off runs; make eco-layout-checks, grade-layout-checks |
| Hold at every corner, at least 0 | partition +9.8 ps, top +10.5 ps; flat +10.5 ps | partition +12.3 ps, top +9.4 ps; flat +9.4 ps | partition +11.2 ps, top +10.0 ps; flat +10.0 ps | top +7.7 ps; flat +7.7 ps in functional mode, +1.2 ps in shift mode (s_axil_rresp[0]) | sign-off runs; flat timing |
| reg_clk, every other clk edge | 2,000 ps | 1,818 ps, high for 454.5 ps; flat setup +158.7 ps, hold +11.7 ps | 2,000 ps | 2,000 ps | flat timing |
| Frame period at 32 lanes, one row in eight decoded again, at most 1,024 cycles | 977 cycles, 32 rows a frame decoded again | 977 cycles, the same bench | 977 cycles, the same bench | 977 cycles, the bench with release 1.4's tests | bench run workload, FIGURE frame_cycles and redecoded_rows |
| Pass-through latency, exactly 2 cycles | 2 cycles | 2 cycles | 2 cycles | 2 cycles | final netlists, make eco-sim-checks, grade-sim-checks |
| Outer loop, at most 6 cycles | 6 cycles in all four partitions | 6 cycles in all four partitions | 6 cycles in all four partitions | 6 cycles in all four partitions | final netlists |
| Static IR drop, partition / top, at most 0.5% / 2.5% | 0.40% / 2.20% | 0.44% / 1.98% | 0.26% / 2.14% | 0.26% / 2.16% | sign-off runs |
| Power, top with partitions | 232.6 mW (estimate) | 250.0 mW (estimate) | 139.5 mW, partition 29.4 mW (estimates; goals 151.2 and 31.0 mW) | 139.4 mW (estimate; goal 151.2 mW) | top sign-off run, workload activity |
| Partition cells (planned 26,000; 52,000 in the limits) | 27,199 after synthesis, 34,145 placed | 27,206 after synthesis, 33,777 placed | 27,244 after synthesis, 34,639 placed and 360 spare cells | release 1.3's partition | partition sign-off run |
| Top cells (planned 16,000; 32,000 in the limits) | 13,997 after synthesis, 30,715 placed (210 added by the ECO) | 13,971 after synthesis, 30,692 placed | 13,969 after synthesis, 30,709 placed and 312 spare cells | 14,004 after synthesis, 30,663 placed and 312 spare cells | top sign-off run |
| Outline, partition / top, 17,770 / 92,700 um2 | 17,762 / 92,687 um2 (174.96 x 101.52, 362.88 x 255.42 um) | the same; ports, pins, pin order and outline of release 1.1 kept | the same; ports, pins, pin order and outline of release 1.1 kept | the same; ports, pins, pin order and outline of release 1.3 kept | sign-off goals and frozen |
| Partition utilization at RTL freeze, 52% | 51.9% of the synthesized cells | release 1.1's outline | release 1.1's outline | release 1.1's outline | make targets |
| Channel between partitions, at most 12 um | 10.75 um | 10.75 um | 10.75 um | 10.75 um | make targets |
| SLVT share, at most 32% | partition 1.2%, top 7.9% | partition 2.2%, top 9.7% | partition 1.3%, top 7.9% | partition 1.3%, top 7.4% | make targets |
| Port-register skew across both levels, sign-off's bar (5% of the period) | 31.6 ps against 50 ps; top and partitions 9.2 ps apart | 31.0 ps against 45.45 ps; top 10.0 ps before the partitions | 29.5 ps against 50 ps; top 19.4 ps before the partitions | 30.9 ps against 50 ps; top 17.0 ps before the partitions | make targets |
| Router violations, DRC | 0 and 0 at both levels | 0 and 0 at both levels | 0 and 0 at both levels | 0 and 0 | sign-off runs |
| Coverage, lines and branches, 90% | 100% and 100% at both levels | 100% and 100% at both levels | 100% and 100% at both levels | 100% and 99.8% (one else branch of the scheduler not reached) | sign-off runs |
| Mutants caught, all / control, 85% / 70% | top 29 of 30 / 18 of 20, partition 29 of 30 / 18 of 20 | top 29 of 30 / 18 of 20, partition 29 of 30 / 18 of 20 (the same survivors as release 1.1) | partition 29 of 30 / 18 of 20, top 28 of 30 / 18 of 20 (survivors 17 and 26 are new, see Status) | top 28 of 30 / 18 of 20 (survivors 17, 26, 99 and 110, as in release 1.3 with ROW_FAILED) | sign-off runs |
| ECO: released cells moved, removed; cells added, at most 400 | 0, 0; 210 (none resized), 373 nets rerouted | | | none: the top is laid out again | ECO sign-off, frozen and goals |
| Spare cells, about 1% of each level, no point of a partition's cell area farther than 25 um from a group | none | none | partition 30 groups, 360 cells, farthest point 16.8 um; top 26 groups, 312 cells along the spine | partition release 1.3's; top 26 groups, 312 cells, all free | make lp-checks (spare-cell check) |

The figures of releases 1.1 and 1.2 come from the release 1.2 run (runs/22_release_1_2.rst) on
commit 7804f91; the release 1.3 run on 7e99d99 (run 28) rebuilt their layouts byte for byte and
gave the same figures. Release 1.3's come from run 28 on commit 7e99d99
(runs/28_release_1_3.rst), whose layouts are those of run 25 on 1873a56 byte for byte
(runs/23_low_power.rst). Release 1.4's come from the release 1.4 run on commit 28044cd (run
31, runs/31_release_1_4.rst), whose partition is release 1.3's byte for byte. Figures that rest
on the memories' typical-only views (paths through the macros, power, IR drop) are estimates.

## Status

Closed: release 1.0's two levels, the ECO'd top and the 1.1 GHz grade's two levels signed off
from one clean `make signoff` (run 22: SIGNOFF PASS with `--release` for garut_row_lane,
garut_ecc, garut_ecc-eco1, garut_row_lane-g1100 and garut_ecc-g1100), with flat timing of both
levels of each top, the targets that sign-off does not measure, the scan flush through all chains, the
four-state runs, both fixed latencies, the proofs of the surviving mutants, the hand-off views of
release 1.1 and of the grade with their read-back checks, and the bus plan, port budgets and
pin order held to the ECO'd layout and to the grade's. The bench checks FRAME_FLIPS after every
frame of six runs, across a core reset in mid-egress, after each reset and counter clear, and at
the very edge that accepts a frame's last beat; ten wrong copies of the change are each failed
by some run (`make eco-bench-negative`). The review entries R26 to R33, S1 to S6 and P1 to P5 are closed.

Closed as well: release 1.3, the low-power revision. From one clean `make signoff` on 7e99d99
(run 28, runs/28_release_1_3.rst) all seven configurations gave SIGNOFF PASS with `--release`:
the five above, garut_row_lane-lp and garut_ecc-lp, whose frozen checks hold the ports, pins,
pin order and outline of release 1.1 and whose goals hold power_mw at 65% of release 1.1. In the
same run every own check of the four tops passed (flat timing, targets, bus plan, budgets, pin
order, four-state runs, scan flush with the spares off the chains and every memory clock pin
clocked in shift, latencies, spare cells, memory clock report, mutant proofs), and the three
hand-offs were read back 8 of 8. Six of the seven compared the lock in runs of their own after the release run, as said under
Releases.

Closed as well: release 1.4. From a clean clone of 28044cd with the lock beside it (run 31,
runs/31_release_1_4.rst), garut_row_lane-lp and garut_ecc-r14 gave SIGNOFF PASS with
`--release`, each comparing the lock, and every own check of release 1.4 passed: flat timing,
targets, bus plan, budgets, pin order, four-state runs of all twelve bench runs, scan flush with
the spares off the chains and every memory clock pin clocked in shift, latencies, the bench's
negative check of the four faults (9 caught, 0 missed), the spare cells and the hand-off read
back 8 of 8. The review entries R34 to R36, E1 to E4 and F1 to F5 are closed; E3 and E4 concern
ECO 2's layout, which was not released. The interface description states what release 1.4 does
at its ports, each figure measured on the mended RTL (`make interface-probe`). The known
weaknesses are listed below.

The revision met both power goals with the plan's first two means: memory clock gating took
the partition from 47.7 to 30.3 mW, and register clock gates on the min-sum pipeline and the
wide input registers to 29.3 mW; the spare cells add 0.07 mW (runs/23_low_power.rst). The
clock tree and cell means were not tried. The memory gates stand beside their memories in both
levels' clock-tree hooks, and the memory clock pins land within 23 ps of the registers' mean at
SS with at most 80 ps of slew, where release 1.1's reached 149 ps.

The grade closed without an RTL patch. Its clock-gated registers loaded from m_axis_tready
(FRAME_FLIPS) sit beside that pin, each chain enters u_lane0 through one flop of the top beside
its scan_in pin, the partition's port budgets are set per group, and the pass-through's output
drivers are spread over the spine, where gathered in the corridor they dropped VSS by 2.56%
(runs/17_grade.rst, review S1 to S6).

RTL freeze: commit bfd4acf, and the RTL of rtl/ has not changed since; release 1.1's change
stands in eco/. At freeze the partition's outline is 174.96 x 101.52 um (17,762 um2), derived at
52% utilization from the synthesized cells counted as scan flops and the six macros. With a
10.75 um channel and a 50 um spine the die is 362.88 x 255.42 um (92,687 um2, 1.42 : 1).

Open and known weaknesses, none of which sign-off fails:

- Release 1.4's hold is thinner than release 1.3's +10.0 ps: +7.7 ps at FF in the top's sign-off
  and in flat timing in functional mode, and +1.2 ps flat at FF in shift mode, at s_axil_rresp[0],
  an output that the shift constraints time against a partition register's clock; the flow
  repairs hold on the functional constraints only.
- On release 1.4's top side of the partition budgets, row_out reads -19.3 ps, partial -19.4 ps,
  merged -8.6 ps and scan_in -37.9 ps at SS (flat +110.7, +114.1, +154.6 and +85.9 ps); release
  1.3 had only merged and scan_in below zero.
- bank_complete of the row flags has no reset in release 1.4, so until a bank's first frame
  completes after power-up, bit 21 of its flag words is unknown in four-state simulation. Those
  words carry no defined result then. After a core reset frame numbers restart at 0, so a new
  frame whose low 8 bits equal those of the failed frame before it in the same bank shows bit 21
  set until it completes, while its words are not yet valid.
- The bound of 30 + 512 / LANES cycles on ready after a frame's last beat rests on the decode's
  writes coming in single runs of 512 / LANES cycles with at least 8 free cycles between them,
  which was measured at 16, 32 and 64 lanes (150 frames each), not proved for every schedule.
  The interface description's rules on FLAG_RELEASE's timing, the flags' validity and the stage
  symbol of bits 7:0 were checked by reading the RTL only.
- With a re-decode pause requested, an upstream that leaves one cycle without a beat inside a
  group now sees ready low until the re-decode ends; the workload's frame period stays 977
  cycles, but a bursty upstream loses that cycle's place in the group.
- The four fault tests run behind their neighbours in combined runs, since sign-off takes at
  most 12 runs; a fault in the first test of a run hides the second until it is mended.

- The revision's register clock gates change what the gated banks hold between valid words, so
  the patched RTL is not equal to release 1.1's register for register. The memory clock gates
  are proved equal to release 1.1's memory wrappers for all time (`make lp-proof`, 13 of 13);
  the register clock gates are covered by release 1.1's bench, whose twelve runs print the same
  output on the revision's RTL as on release 1.1's (`make lp-bench`). The output-level proof of
  the register gates (`make lp-register-proof`, 3 of 3) holds only with 2-word memory models, from
  all-zero state and with scan_en at 0. It shows every output of the min-sum slice at 16 lanes
  and of the row buffer unchanged for all time, each with its merged beat or row input free in
  the patched copy while the matching valid is low. The row lane is proved with the row buffer,
  the row decoder and the slice cut out, so its result rests on the other two and holds at the
  slice's 16 lanes, not at 32. `make lp-register-proof-negative` finds all six wrong copies.
- On the revision's top side of the partition budgets, merged reads -3.9 ps and scan_in -50.6 ps
  at SS (flat +147.9 and +53.2 ps).
- The revision's hold at the fast corner is +10.0 ps flat, at the level of release 1.1's.
- The revision's top has two new mutant survivors, both in the memory clocking it adds: 17
  holds the enable of u_lane0's edge-sign read gate at 1, which changes no function, only when
  that memory is clocked, and which `make lp-proof`'s structure check fails on (as on its wrong
  copy with a check-state read gate always on); 26 holds ren_in of one check-state memory at 1,
  which its gated read clock makes redundant. `make lp-mutant-proof` (4 of 4) proves the
  wrapper with that ren_in, or every ren_in, held at 1 equal to the revision's for all time with
  scan_en at 0, and with scan_en free shows its read data differing after one shift edge while
  the merge's registers and outputs stay equal for all time, since the merge takes read data only
  on the edge after a read; `make lp-mutant-proof-negative` finds its three wrong copies. The
  proofs start from all-zero state and stop at the merge, not the whole top.
- A memory clock gate is clocked from a net above the tree's leaves, so a memory's clock edge
  follows a shorter branch than its registers'; the latest memory pin of the revision's
  partition lands 22.2 ps after the registers' mean at SS, where release 1.1's latest was
  20.8 ps.
- The memory clock report of `make lp-memory-clocks` reads the layouts in the layout tool with
  sign-off's extraction; sign-off's clocks and slack checks are the figures that sign off.

- The grade's flat setup margins are thin: +2.5 ps from scan_in to the chains' head flops, a
  path made of hold delay cells that the top's own view needs, +4.2 ps from m_axis_tready to
  FRAME_FLIPS.running_max and +5.8 ps from s_axis into ingress. Flat timing counts input delays
  from the mean clock arrival of both levels, which the partitions' registers set 14 ps after
  the top's own mean, so it reads these inputs about 17 ps worse than the top's sign-off.
- On the grade's top side of the partition budgets, scan_in reads -15.2 ps at SS on the hops
  between partitions (flat +137.5 ps); scan_in is timed in functional mode, where it has no use.
- The grade's chain heads are u_egress's row_read registers, so u_lane0's scan_in pins hang on
  functional nets; sign-off's equivalence holds those pins at 0, which rests on the partition's
  own equivalence showing its outputs free of scan_in with scan_en at 0.
- Mutant top 99 survives (number 25 in the ECO's configuration, whose new module moves the
  numbering). It changes the order in which the row flags write reports that wait for the bank
  in the same cycles, and a miter shows the difference at frame 8, at the top's ports only
  through the flag words of a frame that a core reset cancels. The interface description
  leaves that order free and gives those words no result, so no bench run can catch it without
  fixing an order that the specification does not.
- The check that holds partition 101's proof assumption (tb/garut_locator_hold_check.sv) runs in
  the project's own simulations (the four-state runs of all twelve bench runs, the lane-count
  runs, the unit decoder bench), not in sign-off's bench runs, whose design check bars a bench
  that reaches inside the design.
- At 64 lanes the row buffers set the frame period, and frames leave alternately about 680
  and 1,049 cycles apart (mean about 865), so the longest interval passes 1,024. The
  sign-off builds 32 lanes (977 cycles). 16 lanes give 1,553.
- The workload's 32 rows a frame are all of one kind (first pass failed, stage symbol kept);
  rows whose stage symbol the outer code corrects are covered by random_load and redecode at
  6 or fewer a frame.
- Hold at the fast corner is the thinnest margin: +10.5 ps in release 1.1, at scan inputs of
  the merge's registers, and +9.4 ps in the grade, at scan inputs of the row flags' registers,
  both in flat timing.
- In release 1.1 the port budgets leave the top's side of scan_in 49.2 ps short of its 650 ps
  at SS in functional mode (flat +87.3 ps).
- The centre cut carries 1,216 wires in release 1.1 and 1,191 in the grade, a fifth more than
  planned, about 250 of them on M2.
- The top's scan chains run through the partitions first and end in the top's own flops, an
  order the plan lists the other way round; scan_out then leaves from a top register. The ECO's
  29 registers lie in one chain of the top's own segment.
- The ECO's detailed routing laid 111 released nets again that the change did not touch, as
  neighbours of the new wires; sign-off times them all.
- The memories have typical views only, and the GDS names them without a layout, which the
  chip's GDS must bring. The partition's timing views come from the views session's own
  extraction, about 8 ps more optimistic at the top than sign-off's extraction; flat timing
  uses sign-off's.
- The bench's derived frames differ between the simulators (Verilator drops a call whose
  result is unused), though each passes in both.

## Hand-off

`make signoff` runs `make handoff`, which writes build/handoff/ from the ECO'd top and the
release's partition, build/handoff_g1100/ from the grade's two levels, build/handoff_lp/ from
the low-power revision's and build/handoff_r14/ from release 1.4's top with the revision's partition:
for each, the top's
GDS with the partitions merged in, LEF, Liberty at the slow, typical and fast corners, netlists,
SPEF and SDC of both levels (the grade's at 909 ps), and MANIFEST.json with every file's size
and checksum, the commit, the sign-off runs and the top's origin. It then reads each set back
(`make check-handoff`, `make grade-check-handoff`, `make lp-check-handoff`, `make
r14-check-handoff`). The integration notes describe the views, the outline and pins, power,
clocks, resets, scan, the pass-through and the budgets, and what differs between release 1.1,
the grade, the revision and release 1.4;
doc/pin_order.rst, doc/budgets.rst and doc/bus_plan.rst are generated from the ECO'd layout,
the grade's, the revision's and release 1.4's, and checked against all four, and
doc/spare_cells.rst gives the spare cells of release 1.4's two levels by kind and place.

## Use

The tools the project needs are the installed `signoff` command (the sign-off), Verilator,
OpenROAD and OpenROAD-flow-scripts (in /opt/orfs), Yosys, Python 3.11 with pytest, numpy and
KLayout's module (for the top's picture), and the synthesis, place-and-route, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs:

    make ci

It runs the model's tests, checks that the cases regenerate, and runs `signoff --only
lock,design,bench,coverage,mutants` for release 1.0's two levels and for every level whose RTL
differs from theirs: the ECO's top, both levels of the low-power revision and release 1.4's top,
on the copies that `make eco-sources`, `lp-sources` and `r14-sources` patch. Both configurations
of the grade run `signoff --only lock,design,bench`, since the grade has release 1.0's partition
RTL and the ECO's top RTL. CI places the partition and the revision's partition with their flow
and floorplan checks, proves the placed partition equal to its RTL, runs `signoff --early` at
both levels, the bench at 16, 32 and 64 lanes with the workload's frame period at each, and the
unit benches (`make unit-benches`), and ends with a count of passed and failed steps. The steps
run in four groups side by side, each on a quarter of the cores that `nproc` gives (CI_THREADS
sets the share instead). From a clean clone with an empty HOME on 15 otherwise idle cores it
took 1,161 s on commit 7b7873e, where release 1.4's mutants (956 s) lead the longest group (run
31's record); its CPU time needs longer on a busier runner.

CI stops at global placement of the partitions and at synthesis of the top. The rest needs a
routed database or hours of sign-off, so `make signoff` does it from a clean checkout: the clock
tree, routing and GDS of every level, the top's placement, both ECOs' layouts, the grade's
layouts, every sign-off check beyond lock, design, bench, coverage and mutants (gate-level
simulation, equivalence of the final netlists, timing, power, IR drop, DRC, LVS, levels and the
rest), the project's own checks of the tops, the mutant proofs, the hand-offs and the documents
held to the layouts. The grade's mutants and coverage run in neither, since its RTL is release
1.0's partition and the ECO's top, which CI covers.

The whole hand-off build, from a clean checkout, is

    make signoff

It builds the partition from RTL to GDS with its views and runs its full sign-off, builds the
top against those views and the partition's GDS, and applies the ECO to the top's routed
database (`make eco`: the patched RTL synthesized, the new cells placed and routed, the GDS
merged). Beside these it builds the grade's partition and top at 909 ps in build/g1100 (`make
grade-lane`, `grade-views`, `grade-top`) and the low-power revision's in build/lp (`make
lp-lane`, `lp-views`, `lp-top`) with release 1.4's top in build/r14 (`make r14-top`), and runs the
three partitions' sign-off. It then runs the sign-off of the release's top, of the ECO, of the
grade's top, of the revision's top and of release 1.4's top one after another, 14 checks at a
time, the project's own checks of the five tops (release 1.4's in `make r14-layout-checks`,
`r14-sim-checks`, `r14-doc-checks` and `r14-bench-negative`) and of the four tops before it (`make layout-checks`, `eco-layout-checks`,
`grade-layout-checks` and `lp-layout-checks`: flat timing, targets, bus plan; `make
sim-checks`, `eco-sim-checks`, `grade-sim-checks` and `lp-sim-checks`: four-state runs, scan
flush, fixed latencies), the proofs of the surviving mutants (`make mutant-proofs`), writes and
reads back the four hand-offs (`make handoff`), holds the bus plan, the port budgets and the
pin order in doc/ to the ECO'd layout, the grade's and the revision's (`make eco-doc-checks`,
`grade-doc-checks`, `lp-doc-checks`), and ends with the spare-cell checks of the revision and of
release 1.4's top and the revision's memory clock report (`make lp-checks`). `make signoff-r14`
runs release 1.4's steps alone. `SIGNOFF_ARGS=--release` applies the release bars.
The layout stages and the ECO always run on 8 threads, because their results depend on the
thread count.

| Folder | Content |
|---|---|
| doc/ | specification, interface description, integration notes, review table, bus plan, port budgets, pin order |
| rtl/ | SystemVerilog of both levels as released in 1.0; sim/ holds the macro and clock-gate models |
| eco/ | release 1.1's change: patches to the RTL and the bench, and the cells that the ECO adds; ROW_FAILED's patches, and ECO 2's gates in release 1.3's netlist |
| lp/ | the low-power revision's patches to the RTL: memory and register clock gates |
| r14/ | release 1.4's mends of the four port faults: patches to the RTL and the bench; tests/port_faults holds the copies without one mend |
| model/ | Python reference model; tests/model its tests, tests/cases the bench's cases |
| tb/ | top-level testbench |
| constraints/ | SDC by level and mode |
| flow/, scripts/ | layout scripts and settings, the ECO's layout session, the grade's settings (CLK_PERIOD = 909), the revision's settings (GARUT_REVISION = lp), project checks |
| signoff/ | sign-off configurations and the locked limits |
| tools/ | everything that names the implementation tools |
| runs/ | table and records of runs |
