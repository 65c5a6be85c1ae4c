=================
Integration notes
=================

garut-ecc is a hard block of the SSD controller that decodes one 4 KB page at a time. It takes
raw frames from the channel read buffer on its west edge and hands corrected rows to the buffer
manager on its east edge, and the controller carries four instances behind its 16 flash
channels. The block is delivered as the top garut_ecc, which contains four placed copies of
the hardened partition garut_row_lane. Its ports and registers are specified in the interface
description, and its function in the specification.

Clocks
======

=========  ==========================================  =========  ======
Clock      Source                                      Frequency  Mode
=========  ==========================================  =========  ======
clk        pin clk                                     1.0 GHz    func
reg_clk    clock gate on clk, enabled by reg_clk_en    500 MHz    func
scan_clk   pin clk                                     100 MHz    shift
=========  ==========================================  =========  ======

reg_clk_en carries the register clock's phase. The controller's clock unit must drive it from
a register on the core clock, high in every other core cycle, and reg_clk rises at the core
edge that ends a cycle in which reg_clk_en is high. The AXI4-Lite master must be clocked by its
own gate on the same signal, so that both sides of the register interface see the same edge.
Inside the block the only stage on the enable path is the latch of the clock gate, and that
path has no reset. reg_clk_en must keep toggling whenever clk runs, during either reset too,
because the register domain takes its reset only at a reg_clk edge.

reg_clk is a gated branch of the clk tree, so the block has no asynchronous crossing. In shift
mode scan_en opens the clock gate and every register runs on the scan clock, so reg_clk_en
is ignored.

The port budgets below are the delays outside the block, measured from the clock edge at the
block's pins. Every input is assumed to be driven by a BUFx4_ASAP7_75t_R and every output to
see 4 fF. The block is timed at the slow corner (SS, 0.63 V, 100 C) and at a fast corner, with
30 ps of setup and 8 ps of hold uncertainty.

=========================================  =========  ===========  ============
Ports                                      Clock      Input delay  Output delay
=========================================  =========  ===========  ============
s_axis_*                                   clk        400 ps       400 ps
m_axis_*                                   clk        500 ps       500 ps
s_axil_*                                   reg_clk    900 ps       900 ps
pass_in, pass_out                          clk        450 ps       450 ps
rst_n, reg_clk_en                          clk        500 ps       500 ps
reg_rst_n, irq                             reg_clk    500 ps       500 ps
scan_en, scan_in, scan_out                 scan_clk   4.0 ns       4.0 ns
=========================================  =========  ===========  ============

Resets
======

Both resets are active low and synchronous. rst_n resets the core domain, which is every clk
register of the top and the partitions. reg_rst_n resets the register domain and is sampled by
reg_clk. rst_n must be low at one rising edge of clk at least, and reg_rst_n at one rising edge
of reg_clk at least, which takes two core cycles with reg_clk_en toggling.

No order is required between the two. At power-up clk and reg_clk_en must run first, and both
resets are then held low and released together or in either order. Either reset may also be
asserted alone at any time, and what it does to traffic and registers is given in the interface
description (section Resets). Note that a row-flag read near a core reset is answered SLVERR,
which the controller's software must treat as a retry.

The pass-through stages have no reset, so pass_out is unknown for the first two clk cycles
after power-up and follows pass_in from then on whatever the resets do.

Floorplan
=========

garut_ecc is 362.88 x 255.42 um (92,687 um2, 1.42 : 1), derived at RTL freeze from the
synthesized partition at 52% utilization, and each partition is 174.96 x 101.52 um
(17,762 um2). The four partitions stand two by two around an east-west spine, 50 um high, that
holds the top logic and its memories, with the south pair flipped north-south and a 10.75 um
channel between the partitions of a pair. The row-flag memories stand at the west end of the
spine with ingress and the registers, and the check-state memories at the east end near
egress.

=====  =======================================================================================
Edge   Pins
=====  =======================================================================================
west   clk, rst_n, reg_clk_en, reg_rst_n, s_axis_*, s_axil_*, irq, scan_en, scan_in, scan_out
east   m_axis_*
north  pass_in
south  pass_out
=====  =======================================================================================

The block should be placed with its west edge toward the channel read buffer and the register
bus, its east edge toward the buffer manager, and its north and south edges on the path of the
flash sequencers' write-data bus. pass_in spreads over 33.7 um of the north edge around
the die's centre line, and pass_out leaves the south edge in the same order, so the chip's bus
can run straight through. The pin order document gives every pin of both levels, edge by edge,
with its layer and position, generated from their abstracts.

The block routes signals on M1 to M7 and carries its supply mesh on M8 and M9, so chip signals
must be routed around it. The write-data bus crosses it as pass_in and pass_out. A partition
routes on M1 to M6 and brings its supplies out on M6.

Power
=====

The block has one supply, VDD, and its ground, VSS. Each partition brings its supplies out on
M6 straps, M7 straps join them to the top's mesh, and the mesh runs on M8 and M9. The chip must
place a bump for each rail every 50 um over the block and connect it to the M9 straps below.

Static IR drop is limited to 3% of the supply per rail, measured from the bump points. The
drops of the two levels add, so the limit is shared as 0.5% inside a partition and 2.5% at the
top. The drop outside the block, from the package to the bumps, is not part of this budget.
The budget assumes 3 mW for each 64x256 or 256x32 macro and 1.5 mW for each 1R1W macro.

=====================================  ==============  ==================================
Figure                                 garut_row_lane  garut_ecc (partitions included)
=====================================  ==============  ==================================
Power                                  47.7 mW         232.6 mW
Static IR drop, worst rail             0.40%           2.20%
=====================================  ==============  ==================================

These figures come from the sign-off runs of the release 1.1 run (run 16), the top's from the
ECO'd top, with the activity of the testbench's workload run. The memories have typical views
only, so both figures are estimates.

Port budgets
============

Every port of garut_row_lane but clk and the scan ports is registered inside it, and each path
across its boundary is split at the pin. Of the 1,000 ps cycle the top gets 650 ps and the
partition keeps 350 ps, counted from the mean clock arrival at the partition's registers, and
the minimum delays are 0 on both sides. The port budget document gives each port group's budget
with the worst slack achieved on each side of the boundary and in the flat timing of both
levels, at the slow and the fast corner. The bus plan gives the stations, layers and repeaters
of every bus between partitions and of the pass-through, beside its flat worst slack.

Flat timing of both levels, from their final netlists and parasitics, gives +45.6 ps of
setup slack at SS and +10.5 ps of hold slack at FF in functional mode (release 1.1 run, the ECO'd
top, ``make eco-layout-checks``).

Pass-through bus
================

The controller's 264-bit write-data bus (256 data and 8 control bits) enters at pass_in and
leaves at pass_out. It is registered twice in the spine, and the flash sequencers rely on its
latency, so pass_out equals pass_in of exactly two clk cycles earlier. The two stages have no
reset and belong to neither reset domain, so the latency holds in every reset state and in
both modes. Simulation of the final netlists of the release run measures 2 cycles
(``make sim-latency``), as does the testbench's workload run on the RTL (FIGURE pass_cycles).
The same simulation measures the outer loop at 6 cycles in all four partitions.

Scan
====

The block has 8 scan chains. Chain k runs from scan_in[k] through chain k of u_lane0, u_lane1,
u_lane2 and u_lane3 and then through the top's own segment to scan_out[k], so scan_out leaves
from a top register near the west edge. Shift mode is scan_en = 1, and the chains shift at
100 MHz on the clk pin. scan_en is also the test enable of the register clock gate, so every
register shifts on that one clock. Both resets are synchronous and have no effect on shifting.
The pass-through stages and the core reset register are in no chain: the pass-through carries
another unit's data in every mode, and with the reset register out of the chains, rst_n held
low keeps the core in reset while the chains shift. The chains are stitched during layout, so
scan_out is 0 in the RTL, and only the netlist and the layout views shift. scan_en must be 0 in
functional operation.

Hand-off views
==============

The views are written from the final layouts of both levels, the same databases that their
sign-off runs judged, into build/handoff/. The top is release 1.0's routed top with ECO 1
(FRAME_FLIPS) applied, as the ECO's sign-off run (garut_ecc-eco1) judged it, and the partition
is release 1.0's. ``make signoff`` ends by building them with ``make
handoff``, which reads them back, and ``make check-handoff`` repeats the read-back alone.
Nothing under build/ is kept in the repository.

==========================  =======================================================================
File                        Content
==========================  =======================================================================
garut_ecc.gds               layout of garut_ecc with the four partitions merged in
garut_ecc.lef               abstract of garut_ecc: outline, pins, supply straps and obstructions
garut_ecc.pins              pins of garut_ecc in their order along each edge
garut_ecc_CORNER.lib        timing model of garut_ecc, functional mode
garut_ecc.v                 final netlist of garut_ecc, with the partitions as instances
garut_ecc_CORNER.spef       parasitics of garut_ecc, extracted from its final layout
garut_ecc.MODE.sdc          constraints of garut_ecc in func or shift mode
garut_row_lane.lef          abstract of the partition, as the top was built and signed off with
garut_row_lane.pins         pins of the partition in their order along each edge
garut_row_lane_CORNER.lib   timing model of the partition, as the top was signed off with
garut_row_lane.v            final netlist of the partition
garut_row_lane_CORNER.spef  parasitics of the partition, extracted from its final layout
garut_row_lane.MODE.sdc     constraints of the partition in func or shift mode, with its budgets
MANIFEST.json               the files, their checksums and the sign-off runs they come from
==========================  =======================================================================

======  ==============  =======  ===========
Corner  Cell libraries  Supply   Temperature
======  ==============  =======  ===========
slow    SS              0.63 V   100 C
typ     TT              0.70 V   25 C
fast    FF              0.77 V   0 C
======  ==============  =======  ===========

The memories (fakeram7_64x256, fakeram7_256x32 and fakeregfile_64x64) are abstracts of the
PDK with a LEF and a single typical Liberty view but no layout. The GDS therefore names them
without defining them, and the chip's GDS must bring their layouts. Timing figures that involve
a memory rest on the typical view, derated by 10% in the constraints, and are estimates.

Each timing model is written by a layout session of its own that loads the libraries of one
corner only, because a session with several corners gives the fast model the slow
clock-to-output. The models are written from constraints without the input driving cell,
because the model would otherwise count that cell into every arc. The top's models are
written in functional mode with scan_en held at 0, and read the sign-off run's parasitics
of their corner. The partition's models are those that the top's sign-off read, and they were
written from the parasitics that their own session extracted. Pins without an arc in the
models are scan_en, the unread AXI4-Lite address, data and strobe bits and the constant write
response at the top (interface description, Register interface), and the constant
report_record[31:21] of the partition.

The SPEF files are those of the sign-off runs, which extract each corner with the PDK's single
set of rules, so the three corners of a level hold the same parasitics. Where a run lacks a
corner, the views session extracts it from the final database instead.

The constraints are written from constraints/ by a layout session on the final database and
its slow-corner parasitics, with every budget's clock reference resolved to a register clock
pin. They need no other file, and the functional mode holds scan_en at 0. The reference pin is
the register nearest the mean clock arrival at the slow corner, so the input and output delays
are those that the sign-off run used at that corner.

Manifest
--------

MANIFEST.json is a JSON object with the fields below. Paths are relative to the root of the
checkout that built the hand-off.

======================  ====================================================================
Field                   Content
======================  ====================================================================
format                  ``garut-ecc hand-off manifest 1``
commit                  commit of the checkout (``git rev-parse HEAD``)
dirty                   true if the checkout had changed or untracked files
written                 time the manifest was written, UTC
signoff_runs            every run that the hand-off rests on: name, level, verdict and role
                        (``hand-off`` for the runs of the layouts handed off, ``base`` for the
                        run of the layout that an ECO started from)
levels.LEVEL.signoff    the level's sign-off run: report, verdict, name, time and sha256
levels.LEVEL.def        the run's DEF, whose DIEAREA the check compares with the LEF
levels.LEVEL.base       for a level changed by an ECO, the sign-off run of the layout it
                        started from, in the form of ``signoff``
levels.LEVEL.origin     for a level changed by an ECO, what the layout is
levels.LEVEL.sources    database and constraints that the level's views were written from
files                   one entry for each file of the hand-off, sorted by name
files[].name            file name in build/handoff/
files[].level           garut_ecc or garut_row_lane
files[].view            gds, lef, pins, liberty, netlist, spef or sdc
files[].corner          slow, typ or fast (Liberty and SPEF only)
files[].mode            func or shift (SDC only)
files[].bytes           size in bytes
files[].sha256          SHA-256 of the file
files[].source          the file it was copied from
======================  ====================================================================

A source holds ``path``, ``sha256`` and ``read_by``, the runs whose report.json lists that file
among their inputs, each with the checksum it recorded. A source inside a run's folder, such as
its netlist or SPEF, also has ``written_by`` with that run's level.

Read-back check
---------------

scripts/check_handoff.py reads the manifest and the views and fails on any of the following.
It does not repeat the sign-off's checks.

=======  ===========================================================================================
Item     Fails when
=======  ===========================================================================================
files    a listed file is missing or differs in size or checksum, or the folder holds an unlisted one
views    a level lacks its LEF, pin order, netlist, a corner's Liberty or SPEF, or a mode's SDC
runs     a run's report is missing or has changed, its verdict is neither PASS nor OPEN, a file
         that a run read differs from what that run recorded, an ECO's run read another DEF as
         its start than the base run judged, a changed level has no origin, or signoff_runs
         differs from the levels
pins     the pin names and directions of the LEF, each Liberty, the netlist and each SPEF differ, or
         the supply pins of the LEF and the Liberty differ
outline  the LEF SIZE differs from the DIEAREA of the run's DEF
gds      the GDS has another top cell, a cell is referenced but not defined (the memories apart),
         or a level's cell is missing or spans other than its LEF outline
=======  ===========================================================================================

The GDS is read with KLayout's Python module, and the check fails if that cannot be loaded.

1.1 GHz grade
=============

The block also comes as a grade for clk at 1.1 GHz (909 ps at SS), built from the same RTL and
bench and dropped in where release 1.1 stands. ``make handoff`` writes its views into
build/handoff_g1100/, in the same files and formats as release 1.1's in build/handoff/, with a
manifest of its own that names the grade's sign-off runs (garut_row_lane-g1100 and
garut_ecc-g1100) and a read-back check of its own.

======================================  ==============================  ==============================
Item                                    Release 1.1                     1.1 GHz grade
======================================  ==============================  ==============================
clk, reg_clk at SS                      1,000 ps, 2,000 ps              909 ps, 1,818 ps
reg_clk high phase                      500 ps                          454.5 ps
scan_clk, shift                         10 ns                           10 ns
External delays, uncertainty, loads     as in the port table above      the same, in absolute time
Partition port budgets                  650 ps to the top, every group  580 to 640 ps by group
Function, registers, ports, latencies   release 1.1                     the same
Outline, pins, pin order, macro places  release 1.1                     the same
Supply grid, bump plan, layers          release 1.1                     the same
Cells placed, partition / top           34,145 / 30,715                 33,777 / 30,692
SLVT share, partition / top             1.2% / 7.9%                     2.2% / 9.7%
Power, top with partitions (estimate)   232.6 mW                        250.0 mW (partition 51.3 mW)
Static IR drop, worst rail (estimate)   0.40% / 2.20%                   0.44% / 1.98%
======================================  ==============================  ==============================

The grade's SDC sets the period through CLK_PERIOD, so its hand-off SDC files carry 909 ps and
its partition SDC the budgets of each group (port budgets of the row-lane partition, 1.1 GHz
grade). Each chain enters u_lane0 through one flop of the top beside its scan_in pin, so a
chain of the grade is one flop longer than release 1.1's, and scan_out still leaves from a top
register. The chip gives the grade its clock and reg_clk_en as it gives release 1.1.

The grade's power and drop come from its sign-off runs in the release 1.2 run (run 22), with the
activity of the testbench's workload run and the memories' typical views, so both are
estimates. The top's drop is lower than release 1.1's because the pass-through's 264 output
drivers are spread over the spine rather than gathered in the rows of the pass-through corridor,
where the grid has no M7 straps.

Low-power revision
==================

The low-power revision is release 1.1's function and bench with every memory clock pin behind a
clock gate of its own, register clock gates on the min-sum pipeline and the partition's wide
input registers, and spare cells in the base layers, laid out again at 1.0 GHz in release 1.1's
outline. It drops in where release 1.1 stands. ``make handoff`` writes its views into
build/handoff_lp/, in the same files and formats as release 1.1's, with a manifest that names
the revision's sign-off runs (garut_row_lane-lp and garut_ecc-lp) and a read-back check of its
own.

======================================  ==============================  ==============================
Item                                    Release 1.1                     Low-power revision
======================================  ==============================  ==============================
clk, reg_clk, scan_clk                  1,000 ps, 2,000 ps, 10 ns       the same
External delays, budgets, uncertainty   as in the port table above      the same
Function, registers, ports, latencies   release 1.1                     the same
Outline, pins, pin order, macro places  release 1.1                     the same
Supply grid, bump plan, layers          release 1.1                     the same
Memory clock pins                       on the register tree            each behind its own gate
Cells placed, partition / top           34,145 / 30,715                 34,639 / 30,709, and 360 /
                                                                        312 spare cells
Power, partition (estimate)             47.7 mW                         29.4 mW
Power, top with partitions (estimate)   232.6 mW                        139.5 mW
======================================  ==============================  ==============================

A memory is clocked only in a cycle whose edge reads or writes it, and its read data holds
between accesses, as the memories' models hold it. In shift mode scan_en holds every memory
gate open, so the memories see each shift edge as in release 1.1. The chip gives the revision
its clocks, resets and reg_clk_en as it gives release 1.1.

The spare cells stand in groups of two NAND2, two NOR2, two inverters, an AOI22, an XOR2, a
BUFx4 and two scan flip-flops, 30 groups in each partition and 26 along the top's spine. Their
inputs are tied low, their outputs open, and their flops clocked from a leaf of clk beside them
and on no scan chain. doc/spare_cells.rst gives every group's place at both levels, for a fix
in metal and vias only.

The revision's power comes from its sign-off runs with the activity of the testbench's workload
run. The memories' power is that of their typical Liberty views, which put it on the clock pins,
and the 58.5 mW that the requirements assume for the memories stays in both figures, so both
are estimates.

Release 1.4
===========

Release 1.4 is release 1.3, the low-power revision, with the interrupt cause ROW_FAILED and with
four faults at the top's ports mended. Its top is synthesized and laid out again against release
1.3's partition, in release 1.3's outline, pins, pin order, macro places, grid and bump plan, so
it drops in where release 1.3 stands. ROW_FAILED is bit 3 of IRQ_STATUS (RW1C) and of
IRQ_ENABLE (RW). The cause is set when egress accepts a beat whose row has the failed bit
(m_axis_tuser[3]), in the core cycle in which ROWS_FAILED counts that row, and otherwise behaves
as bits 0 to 2 (interface description, Interrupt causes). A frame whose outer decode succeeds
can still send failed rows, which FAILED does not report, so the controller's software can start
a read retry of the page at once instead of polling ROWS_FAILED. In release 1.3 bit 3 of both
registers reads 0. Software written for release 1.3 leaves bit 3 of IRQ_ENABLE at 0 and sees irq
as before, but it may read bit 3 of IRQ_STATUS set.

The four faults are in releases 1.0 to 1.3:

==========================================  ====================================  ====================================
Case                                        Releases 1.0 to 1.3                   Release 1.4
==========================================  ====================================  ====================================
rst_n low at a single clk edge while a      a beat of the lost frame leaves 4 to  the core is in reset for two cycles,
frame is in egress                          5 cycles later, and every later       and egress stays quiet until the next
                                            frame ends one row early              frame is complete
a frame of one beat (tlast on its first     dropped and counted, then             dropped and counted, its buffer freed
beat), also the last beat of a frame left   s_axis_tready stays low until rst_n   and the next frame taken
by a core reset
the flag words of a failed frame after      bit 21 (frame failed) reads 0         bit 21 kept with the words
rst_n alone
the upstream stops inside a 5-beat group    the frame before does not complete    the pause falls inside the group, and
of the next frame while the frame before    until the rest of the group arrives   the frame before completes in its
is in its check passes                                                            usual time
==========================================  ====================================  ====================================

A reset unit that gives rst_n low at a single edge, and an upstream that waits on the engine's
output, such as a buffer or arbiter shared among engines, are safe only with release 1.4. The
interface description gives the core's reset cycles and the cycles in which s_axis_tready is
low as release 1.4 has them.

======================================  ===============================  ===============================
Item                                    Release 1.3                      Release 1.4
======================================  ===============================  ===============================
IRQ_STATUS, IRQ_ENABLE                  bits 2:0, bit 3 reads 0          bit 3 ROW_FAILED added
Core reset after rst_n low at one edge  one cycle                        two cycles
Outline, pins, pin order, macro places  release 1.1's                    unchanged
Supply grid, bump plan, layers          release 1.1's                    unchanged
Cells placed, top                       30,709 and 312 spare cells       30,663 and 312 spare cells
Spare cells of the top in use           none                             none
Scan chains                             8, spare flops off the chains    8, spare flops off the chains
Partition garut_row_lane                release 1.3's                    unchanged, the same views and
                                                                         GDS
Power, top with partitions (estimate)   139.5 mW                         139.4 mW
======================================  ===============================  ===============================

The power comes from release 1.4's sign-off run of the top, with the activity of the
testbench's workload run and the memories' typical views, as for release 1.3. ``make handoff``
writes release 1.4's views into build/handoff_r14/, in the same files and formats as release
1.1's, with a manifest that names release 1.4's top run (garut_ecc-r14) and the revision's
partition run (garut_row_lane-lp), and a read-back check of its own (``make r14-check-handoff``).
The partition's files are release 1.3's, and the top's GDS merges the same partition GDS.

Every spare cell of both levels is free in release 1.4. The partition's 30 groups stand on a grid
of 9 by 4 tiles over its cell area, so no point of it is farther than 25 um from a group, and the
top's 26 groups stand in two rows along the spine, near y = 117 and 139 um, from x = 6.7 to
348.0 um. The spare-cell document (Spare cells, sections Partition and Top) gives every group's
centre and clock leaf.

Software notes
==============

The per-row status leaves with every row on m_axis_tuser, which is the main status path. The
row flags in the register space are a second view of the same records.

A frame's flags are valid from its completion, when LAST_FRAME shows its number and the DONE
cause is set, until the first first-pass report of the next frame to start in its bank, even one
that is then dropped. At full rate
that window can be shorter than the 256 register reads of a bank, so software must compare the
frame number in every flag word with the frame it expects. To read every flag of every frame,
software sets CTRL.hold and writes FLAG_RELEASE when it has read a bank. A frame that would
reuse an unreleased bank then waits at ingress with s_axis_tready low, and the channel read
buffer must absorb that stall.

Counters are 32 bits wide, kept on the core clock and read as levels. A read returns the value
of a single core cycle, and the counters wrap, so rates are taken as differences modulo 2^32.
COUNTER_CLEAR clears every counter at once, and an event in the same core cycle as the clear
is lost. Interrupt causes are levels too: irq stays high while an enabled cause is set, and
the DONE cause stands for one or more completed frames, so the handler reads FRAMES_DONE and
LAST_FRAME to see how many.

CFG_RELIABILITY and CFG_OFFSET are copied into a frame when its first beat is accepted, so a
write takes effect from the next frame that starts. reg_rst_n alone returns them to their reset
values for frames that start after it.
