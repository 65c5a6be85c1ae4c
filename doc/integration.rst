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

Hand-off views
==============

None of the views below has been built yet. The Makefile will build all of them from a clean
checkout of the repository. Figures in the Liberty views that involve a memory macro rest on
single-corner macro models and are estimates.

=========  ===================================================================================
View       Content
=========  ===================================================================================
GDS        layout of garut_ecc with the four partitions merged in
LEF        abstract of garut_ecc, with its pins in their order along each edge, and abstract of
           garut_row_lane
Liberty    timing model of garut_ecc at the slow corner and at the fast corner
netlist    final Verilog netlist of garut_ecc and of garut_row_lane
SPEF       parasitics extracted from the final layout, for each corner
SDC        constraints of garut_ecc for each mode, func and shift
=========  ===================================================================================

The hand-off also includes the port budgets of the partition and the bus plan, which gives
the stations, layers and repeaters of every bus between partitions.

Floorplan
=========

The outline is a rectangle near 1.4 : 1, first estimated at about 322 x 228 um. It is derived
again at RTL freeze from the placed partition at 52% utilization, and the LEF gives the final
size. Inside, the four partitions stand two by two around an east-west spine that holds the top
logic and its memories, with the south pair flipped north-south.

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
flash sequencers' write-data bus. The pass_in pins spread over about 17 um of the north edge
around the die's centre line, and pass_out leaves the south edge the same way, so the chip's
bus can run straight through.

The block routes signals on M1 to M7 and carries its supply mesh on M8 and M9, so chip signals
must be routed around it. The write-data bus crosses it as pass_in and pass_out.

Power
=====

The block has one supply, VDD, and its ground, VSS. Each partition brings its supplies out on
M6 straps, M7 straps join them to the top's mesh, and the mesh runs on M8 and M9. The chip must
place a bump for each rail every 50 um over the block and connect it to the M9 straps below.

Static IR drop is limited to 3% of the supply per rail, measured from the bump points. The
drops of the two levels add, so the limit is shared as 0.5% inside a partition and 2.5% at the
top. The drop outside the block, from the package to the bumps, is not part of this budget.
The budget assumes 3 mW for each 64x256 or 256x32 macro and 1.5 mW for each 1R1W macro.
No power or IR-drop figure has been measured yet.

Pass-through bus
================

The controller's 264-bit write-data bus (256 data and 8 control bits) enters at pass_in and
leaves at pass_out. It is registered twice in the spine, and the flash sequencers rely on its
latency, so pass_out equals pass_in of exactly two clk cycles earlier. The two stages have no
reset and belong to neither reset domain, so the latency holds in every reset state and in
both modes. The latency is to be measured by simulation of the final netlist, and the
testbench's workload run prints it as FIGURE pass_cycles.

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

Software notes
==============

The per-row status leaves with every row on m_axis_tuser, which is the main status path. The
row flags in the register space are a second view of the same records.

A frame's flags are valid from its completion, when LAST_FRAME shows its number and the DONE
cause is set, until the first first-pass report of the frame numbered two higher. At full rate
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
