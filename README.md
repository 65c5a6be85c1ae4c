# garut-ecc

garut-ecc is the error-correction engine of an enterprise SSD controller. It decodes one 4 KB
flash page, a frame of 256 rows of 160 bits, as a generalized concatenated code: every row is a
shortened BCH codeword over GF(2^8) that is first decoded with t = 3, the rows' stage symbols
form a binary quasi-cyclic LDPC code of 4 by 32 circulants of size 64 that is decoded by layered
offset min-sum, and rows whose stage symbol changed are decoded again with t = 4. It is built in
ASAP7 at 1.0 GHz as a top level (garut_ecc) with four copies of a hardened row-lane partition
(garut_row_lane) around a spine of top logic and SRAMs, and sustains one frame per 1,024 core
cycles.

![routed top level](doc/images/garut_ecc.png)

The routed top level drawn from its GDS with the four partitions merged in, each partition
with its row-buffer SRAMs and register files along its outer edge and its cells by kind, and
between the pairs the spine with its row-flag SRAMs in the west, its check-state register files
in the east and its logic, flip-flops and bus repeaters between them. The green outline marks
the 264 pass-through wires on M7, which run from the north edge over the channel to their two
stations in the spine and on to the south edge.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, setup | 1.0 ns | partition +66.5 ps, top +83.1 ps; flat across both levels +48.8 ps | sign-off runs of both levels; make flat-timing |
| Hold at every corner | 0 | partition +9.8 ps, top +10.3 ps; flat +10.3 ps | sign-off runs of both levels; make flat-timing |
| Frame period at 32 lanes | at most 1,024 cycles | 986 cycles | bench run workload, FIGURE frame_cycles |
| Pass-through latency | exactly 2 cycles | 2 cycles | bench run workload; final netlists, make sim-latency |
| Outer loop | at most 6 cycles | 6 cycles in all four partitions | final netlists, make sim-latency |
| Static IR drop, partition / top | 0.5% / 2.5% | 0.40% / 2.19% | sign-off runs of both levels |
| Partition cells (planned 26,000) | 52,000 in the limits | 27,199 after synthesis, 34,145 placed | partition sign-off run |
| Top cells (planned 16,000) | 32,000 in the limits | 13,909 after synthesis, 30,505 placed | top sign-off run |
| Partition utilization at RTL freeze | 52% | 51.9% of the synthesized cells, 55.7% routed | outline script, partition sign-off run |
| Channel between partitions | at most 12 um | 10.75 um | make targets |
| SLVT share | at most 32% | partition 1.2%, top 7.8% | make targets |
| Port-register skew across both levels | sign-off's bar, 50 ps at 1 GHz | 31.6 ps; top and partitions 9.4 ps apart (target 30 ps) | make targets |
| Router violations, DRC | 0 | 0 and 0 at both levels | sign-off runs of both levels |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off runs of both levels |
| Mutants caught, all / control | 85% / 70% | top 29 of 30 / 18 of 20, partition 29 of 30 / 18 of 20 | sign-off runs of both levels |

All figures come from the layouts of commit 728f384 and the sign-off runs of both levels on them
with the bench of commit 8e1a94a (runs/11_final_signoff.rst). The commits after 728f384 change
documents, the bench, the targets script and make targets, and no input of a layout. Figures
that rest on the memories' typical-only views (paths through the macros, power, IR drop) are
estimates.

## Status

Both levels are signed off: `signoff run` gives SIGNOFF PASS for garut_row_lane and for
garut_ecc, whose check of levels reads the partition's passing run on the same GDS and RTL, and
signoff/pending is empty. Both levels together hold 122,617 cells. The project's own checks pass
on the same layouts: flat timing of both levels at SS and FF in both modes, the targets that
sign-off does not measure, the bus plan, the scan flush through all chains, the four-state runs
and both fixed latencies (`make layout-checks sim-checks`).

RTL freeze: commit bfd4acf. After it, an RTL change needs a reason from a report, a review or a
failing test, and none was made. At freeze the partition's outline is 174.96 x 101.52 um
(17,762 um2), derived at 52% utilization from the synthesized cells counted as scan flops and
the six macros; the routed partition holds 5,451 um2 of cells (34,145, clock and hold buffers
included) and 4,048 um2 of macros. With a 10.75 um channel and a 50 um spine the die is
362.88 x 255.42 um (92,687 um2, 1.42 : 1).

Done: the specification, interface description, integration notes and review table; the
bit-exact reference model; the RTL of both levels (LANES 16, 32 and 64 elaborate and pass a
bench run); the self-checking testbench (12 runs); constraints by mode; both levels through
scan, clock trees, routing, GDS and sign-off; the partition's views; the bus plan from the
final layouts; flat timing, targets, scan flush, four-state and latency scripts; the port
budgets of the partition on both sides of its boundary and the pin order of both levels.

Open and known weaknesses, none of which sign-off fails:

- Mutant survivors, each reasoned to change no port, none proved. Partition: 26 inverts the
  output of a register that reloads its own output on a hold cycle, so the stored bit flips
  every hold cycle and reads true in the one state that reads it; 101 and 102 (the re-decode's
  held syndrome and the Chien root count updated every cycle). Top: 24 (a check-state read
  enable stuck at 1), 99 (the row-flag arbiter's turn) and 109 (the re-decode locator's window
  shifting one cycle early). The bench now catches the former survivors top 26 and 93 and
  partition 25.
- Hold at the fast corner is the thinnest margin, +10.3 ps at the pass-through's first
  stations, whose clock arrives about 33 ps after the mean from which their input budget counts.
- The centre cut carries 1,210 wires, a fifth more than planned, 254 of them on M2.
- The top's scan chains run through the partitions first and end in the top's own flops, an
  order the plan lists the other way round; scan_out then leaves from a top register.

## Use

The tools the project needs are the installed `signoff` command (the sign-off), Verilator,
OpenROAD and OpenROAD-flow-scripts (in /opt/orfs), Yosys, Python 3.11 with pytest, numpy and
KLayout's module (for the top's picture), and the synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst).

The test command, which CI runs:

    make ci

It runs the model's tests, checks that the cases regenerate, runs `signoff --only
lock,design,bench,coverage,mutants` at both levels, the partition through placement with its flow and
floorplan checks and equivalence, `signoff --early` at both levels, and the bench at 16, 32
and 64 lanes with the workload's frame period at each, and ends with a count of passed and
failed steps.

The whole hand-off build, from a clean checkout, is

    make signoff

It builds the partition from RTL to GDS with its views and runs its full sign-off, builds the
top against those views and the partition's GDS and runs the top's full sign-off, and then runs
the project's own checks of the final layouts (`make layout-checks`: flat timing, targets, bus
plan) and netlists (`make sim-checks`: four-state runs, scan flush, fixed latencies). The layout
stages always run on 8 threads, because their results depend on the thread count.
`make budgets` and `make pin-order PIN_ORDER_CHECK=1` compare the port budgets and the pin order
in doc/ with the final layouts and the abstracts, and fail when they differ.

| Folder | Content |
|---|---|
| doc/ | specification, interface description, integration notes, review table, bus plan, port budgets, pin order |
| rtl/ | SystemVerilog of both levels; sim/ holds the macro and clock-gate models |
| model/ | Python reference model; tests/model its tests, tests/cases the bench's cases |
| tb/ | top-level testbench |
| constraints/ | SDC by level and mode |
| flow/, scripts/ | layout scripts and settings, project checks |
| signoff/ | sign-off configurations and the locked limits |
| tools/ | everything that names the implementation tools |
| runs/ | table and records of runs |
