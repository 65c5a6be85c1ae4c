==================
garut-ecc bus plan
==================

The four partitions of garut-ecc exchange all their signals with the top over buses that run
east-west in the spine between the north and the south pair. Every partition port except clk
and the scan ports is registered inside the partition, and its pin stands on the edge that
faces the spine, so a bus at the top runs from one register to the next through repeaters and
the top's own logic. The pass-through bus crosses the die from north to south on M7 and is
registered twice in the spine. This plan lists every bus with its stations, layers and
repeaters beside its worst slack, and counts the wires against the usable tracks at the cuts
that set the spine's height.

Buses
=====

A pair shares one row-in bus, and the top sends a row to one partition of the pair by its own
valid bit. The merged, scheduler, configuration and reset buses are broadcast to all four
partitions on shared wires. The other buses belong to one partition each. Widths count the
wires at the top.

==============  ================  ===============================  ===============================  ======
Bus             Wires             Launched by                      Captured by                      Cycles
==============  ================  ===============================  ===============================  ======
row_in          169 a pair        ingress row register             partition input register         1
row_read        8 a partition     egress request register          partition input register         1
row_out         134 a partition   partition output register        egress response register         1
report          40 a partition    partition output register        row-flag queue register          1
partial         195 a partition   partition output register        merge input register             1
merged          196 broadcast     merge broadcast register         partition input register         1
sched           9 broadcast       scheduler command register       partition input register         1
status          3 a partition     partition output register        scheduler and ingress registers  1
cfg             19 broadcast      ingress configuration register   partition input register         1
scan            8 a hop           previous segment of each chain   next segment of each chain       1
reset           1 broadcast       core reset register              partition reset register         1
pass-through    264               pass_in (north edge)             two stations, then pass_out      2
==============  ================  ===============================  ===============================  ======

Each of the 8 scan chains enters u_lane0 from scan_in, runs through u_lane1, u_lane2 and
u_lane3 and ends in the top's own flops, which drive scan_out. Because every partition's pins
face the spine, each hop of a chain runs in the spine.
scan_en reaches every partition on one buffered net. The partition number lane_id is tied
inside the top and is not a bus.

The report bus carries 32 record bits, of which the row flags keep bits 20 to 0, so 11 wires
of each report bus have no load. The merge takes the group of a partial beat from u_lane0
alone, and the group wires of the other three partitions have no load either.

Layers
------

The partitions route signals on M1 to M6, so over a partition only M7 is free to the top.
East-west buses therefore stay in the spine, on M4 and M6 by plan. The pass-through runs on
M7 over the north partitions and the north channel, down to its stations at the centre of the
spine, and leaves the same way south. Its pins spread along the north and south edges around
the die's centre line, and the supply grid keeps its M7 straps off that corridor.

Outer loop
----------

The outer loop of the specification (section Outer loop) has six cycles from the
partial-minimum accumulator to the update stage. Four of its registers stand on the buses of
this plan.

=====  ============================================  ===============================================
Cycle  Register                                      Where it stands
=====  ============================================  ===============================================
1      partial output port register                  in each partition, behind the middle of its pin edge
2      merge input register                          top, in the spine beside the merge
3      merged-state register                         top, in the merge
4      broadcast output register                     top, in the spine beside the merge
5      merged input port register                    in each partition, behind the middle of its pin edge
=====  ============================================  ===============================================

The sixth cycle is the spare station of the whole round trip, and no bus of this plan uses it.

Cuts
====

A cut is a line across the spine, from the pin edge of the south pair to that of the north
pair, that every east-west wire at that position must cross. The loop-pin cuts stand at the clk
pin of each pair, where the partial and merged buses leave the partitions, and the centre cut
stands on the die's centre line. A channel cut runs across the whole die at the middle height
of a pair. It counts the vertical wires in the channel between the partitions of the pair on
M5 and the vertical wires over the partitions on M7.

==============  ==========  ===========================================================
Cut             Position    Wires that cross it by design
==============  ==========  ===========================================================
west loop pins  x = 88.5    row_in of the east pair, row_out and partial of the west
                            pair, cfg, the last hop of the scan chains
centre          x = 181.4   row_in of the east pair, row_out of the west pair, the
                            partial and merged buses of the pair on the far side of the
                            merge, report of the east pair, sched, status, scan, and
                            pass-through wires that jog across the centre line near
                            their stations
east loop pins  x = 274.3   merged and sched to the east pair, report of the east pair,
                            egress and check-state wiring
north channel   y = 203.6   pass_in
south channel   y = 51.8    pass_out
==============  ==========  ===========================================================

Tracks
------

The spine is 50.22 um high (186 rows). M4 at 48 nm pitch gives it 1,046 tracks and M6 at
64 nm pitch 785. The M6 supply straps, a pair of 0.288 um straps every 5.4 um, block about
100 M6 tracks, which leaves about 1,730 free tracks at a cut clear of memories. Like the
specification, the plan counts 70% of the free tracks as usable, 1,211 at the centre cut. Each
micron of spine height adds about 24 usable tracks.

At a channel cut M5 is free only in the 10.8 um channel and beside the die edge, and M7 is free
over the whole width except under its supply straps, which gives 5,354 free tracks and 3,747
usable ones.

Figures
=======

The tables below are written by scripts/bus_plan.py from a layout of the top. Slack is the
worst setup and hold slack at the slow corner over every pin of a bus (its source, repeaters and
loads), so the hold figures are not those of sign-off, which judges hold at the fast corner.
While the partitions stand as their timing views, slack inside a partition comes from the view,
and every figure is an estimate. Buffers and inverters are counted from a bus's source to its
loads. Because the flip-flops of the kit have an inverted output only, an inverter follows many
stations, and these count as inverters too. Crossings count every routed wire that crosses a
cut, on its own layer. Before routing they come from the guides of a global route, one for each
net, or from the spans of the nets' pins.

.. tables written by scripts/bus_plan.py

Figures from the routed top, built and signed off in the release run (run 14). Crossings come
from routed wires, and slack from a session with both levels flat, the built clock tree,
parasitics extracted at both levels (4 partitions).

Buses, with the worst setup and hold slack at the slow corner over every pin of each bus:

========  ====================================================  ================  ================================================================================================================  =============================================  ===================  =============  =============
Bus       Source to sink                                        Bits              Stations at the top (um)                                                                                          Layers                                         Buffers + inverters  Setup          Hold
========  ====================================================  ================  ================================================================================================================  =============================================  ===================  =============  =============
row_in    u_ingress to u_lane0, u_lane2                         169               u_ingress at (45.7, 113.8)                                                                                        M2 5%, M3 23%, M4 5%, M5 54%, M7 12%           397 + 169            +419 ps        +42 ps
row_in    u_ingress to u_lane1, u_lane3                         169               u_ingress at (60.4, 110.6)                                                                                        M2 24%, M4 32%, M5 11%, M6 19%, M7 10%         1172 + 169           +175 ps        +38 ps
row_read  u_egress to u_lane0                                   8                 u_egress at (6.6, 148.8)                                                                                          M2 17%, M3 60%, M4 6%, M5 16%                  6 + 8                +617 ps        +63 ps
row_read  u_egress to u_lane1                                   8                 u_egress at (192.0, 140.4)                                                                                        M2 14%, M3 47%, M4 22%, M5 18%                 7 + 8                +576 ps        +52 ps
row_read  u_egress to u_lane2                                   8                 u_egress at (7.5, 108.4)                                                                                          M2 12%, M3 50%, M4 6%, M5 32%                  0 + 8                +610 ps        +46 ps
row_read  u_egress to u_lane3                                   8                 u_egress at (192.0, 133.8)                                                                                        M3 29%, M4 5%, M5 57%, M7 5%                   8 + 8                +580 ps        +61 ps
row_out   u_lane0 to u_egress                                   134               u_egress at (207.7, 117.9)                                                                                        M2 25%, M3 5%, M4 40%, M6 27%                  863 + 2              +147 ps        +353 ps
row_out   u_lane1 to u_egress                                   134               u_egress at (207.7, 117.9)                                                                                        M2 7%, M3 25%, M4 17%, M5 50%                  7 + 0                +180 ps        +151 ps
row_out   u_lane2 to u_egress                                   134               u_egress at (207.7, 117.9)                                                                                        M2 19%, M4 42%, M5 6%, M6 29%                  776 + 2              +170 ps        +295 ps
row_out   u_lane3 to u_egress                                   134               u_egress at (207.7, 117.9)                                                                                        M3 9%, M5 80%                                  12 + 2               +180 ps        +124 ps
report    u_lane0 to u_row_flags                                40 (11 unloaded)  u_row_flags at (103.0, 147.3)                                                                                     M2 15%, M3 13%, M4 50%, M5 15%, M6 7%          35 + 0               +371 ps        +158 ps
report    u_lane1 to u_row_flags                                40 (11 unloaded)  u_row_flags at (109.3, 144.0)                                                                                     M2 19%, M4 54%, M6 21%                         153 + 1              +227 ps        +312 ps
report    u_lane2 to u_row_flags                                40 (11 unloaded)  u_row_flags at (103.3, 131.6)                                                                                     M2 13%, M3 18%, M4 22%, M5 31%, M6 6%, M7 9%   37 + 0               +476 ps        +149 ps
report    u_lane3 to u_row_flags                                40 (11 unloaded)  u_row_flags at (107.8, 136.2)                                                                                     M2 14%, M4 42%, M5 9%, M6 28%                  178 + 0              +169 ps        +339 ps
partial   u_lane0 to u_merge                                    195               u_merge at (255.1, 132.7)                                                                                         M2 15%, M4 44%, M5 7%, M6 30%                  1121 + 9             +207 ps        +234 ps
partial   u_lane1 to u_merge                                    195 (3 unloaded)  u_merge at (258.2, 137.8)                                                                                         M3 8%, M5 87%                                  16 + 0               +573 ps        +115 ps
partial   u_lane2 to u_merge                                    195 (3 unloaded)  u_merge at (252.4, 111.8)                                                                                         M2 21%, M4 41%, M5 5%, M6 29%                  1210 + 0             +250 ps        +265 ps
partial   u_lane3 to u_merge                                    195 (3 unloaded)  u_merge at (258.5, 114.1)                                                                                         M3 10%, M5 85%                                 10 + 0               +595 ps        +120 ps
merged    u_merge to all partitions                             196               u_merge at (291.0, 123.0)                                                                                         M2 15%, M3 15%, M4 27%, M5 16%, M6 21%, M7 6%  1796 + 196           +165 ps        +45 ps
sched     u_scheduler to all partitions                         9                 u_scheduler at (131.5, 134.1)                                                                                     M2 11%, M3 13%, M4 32%, M5 14%, M6 22%, M7 8%  72 + 9               +262 ps        +63 ps
status    u_lane0 to u_ingress, u_scheduler                     3                 u_ingress at (131.6, 143.8); u_scheduler at (136.5, 136.6)                                                        M2 6%, M3 17%, M4 18%, M5 59%                  9 + 0                +604 ps        +164 ps
status    u_lane1 to u_ingress, u_scheduler                     3                 u_ingress at (133.0, 137.3); u_scheduler at (148.0, 136.8)                                                        M2 11%, M4 58%, M6 22%                         13 + 0               +453 ps        +252 ps
status    u_lane2 to u_ingress, u_scheduler                     3                 u_ingress at (131.8, 130.3); u_scheduler at (141.0, 132.2)                                                        M4 17%, M5 78%                                 10 + 0               +600 ps        +177 ps
status    u_lane3 to u_ingress, u_scheduler                     3                 u_ingress at (141.1, 130.3); u_scheduler at (148.0, 135.0)                                                        M2 7%, M3 5%, M4 36%, M5 8%, M6 41%            15 + 0               +422 ps        +270 ps
cfg       u_ingress to all partitions                           19                u_ingress at (51.1, 148.4)                                                                                        M2 10%, M3 12%, M4 26%, M5 11%, M6 34%, M7 7%  189 + 19             +176 ps        +62 ps
scan      port to u_lane0                                       8                 none at the top                                                                                                   M4 10%, M6 80%                                 38 + 0               +134 ps        +92 ps
scan      u_lane0 to u_lane1                                    8                 none at the top                                                                                                   M2 28%, M4 49%, M6 19%                         44 + 0               +245 ps        +375 ps
scan      port to all partitions                                1                 none at the top                                                                                                   M2 21%, M3 42%, M4 24%, M5 5%, M6 7%           539 + 0              unconstrained  unconstrained
scan      u_lane1 to u_lane2                                    8                 none at the top                                                                                                   M2 15%, M3 6%, M4 45%, M5 13%, M6 18%          56 + 0               +174 ps        +455 ps
scan      u_lane2 to u_lane3                                    8                 none at the top                                                                                                   M2 25%, M4 33%, M6 35%                         56 + 0               +201 ps        +438 ps
scan      u_lane3 to u_egress, u_ingress, u_merge, u_row_flags  8                 u_egress at (218.0, 133.2); u_ingress at (61.1, 110.3); u_merge at (255.7, 116.2); u_row_flags at (109.5, 140.8)  M2 21%, M4 44%, M5 12%, M6 18%                 28 + 0               +275 ps        +167 ps
reset     u_core_reset to all partitions                        1                 u_core_reset at (96.4, 140.3)                                                                                     M2 9%, M3 12%, M4 41%, M5 8%, M6 24%, M7 5%    39 + 3               +160 ps        +53 ps
pass      pass_in to pass_out                                   264               stage 1 at (181.3, 142.4); stage 2 at (181.5, 113.3)                                                              M3 14%, M5 14%, M7 70%                         1393 + 528           +157 ps        +41 ps
========  ====================================================  ================  ================================================================================================================  =============================================  ===================  =============  =============

Wires of each bus at the cuts:

========  ====================================================  ==============  ======  ==============  =============  =============
Bus       Source to sink                                        west loop pins  centre  east loop pins  north channel  south channel
========  ====================================================  ==============  ======  ==============  =============  =============
row_in    u_ingress to u_lane0, u_lane2                         0               0       0               0              0
row_in    u_ingress to u_lane1, u_lane3                         166             171     0               0              0
row_read  u_egress to u_lane0                                   0               0       0               0              0
row_read  u_egress to u_lane1                                   0               1       0               0              0
row_read  u_egress to u_lane2                                   0               0       0               0              0
row_read  u_egress to u_lane3                                   0               0       0               0              0
row_out   u_lane0 to u_egress                                   132             134     0               0              0
row_out   u_lane1 to u_egress                                   0               0       0               0              0
row_out   u_lane2 to u_egress                                   133             133     0               0              0
row_out   u_lane3 to u_egress                                   0               0       0               0              0
report    u_lane0 to u_row_flags                                0               0       0               0              0
report    u_lane1 to u_row_flags                                0               29      29              0              0
report    u_lane2 to u_row_flags                                0               0       0               0              0
report    u_lane3 to u_row_flags                                0               29      29              0              0
partial   u_lane0 to u_merge                                    194             194     0               0              0
partial   u_lane1 to u_merge                                    0               0       0               0              0
partial   u_lane2 to u_merge                                    190             192     0               0              0
partial   u_lane3 to u_merge                                    0               0       0               0              0
merged    u_merge to all partitions                             1               198     200             0              0
sched     u_scheduler to all partitions                         0               9       9               0              0
status    u_lane0 to u_ingress, u_scheduler                     0               0       0               0              0
status    u_lane1 to u_ingress, u_scheduler                     0               3       3               0              0
status    u_lane2 to u_ingress, u_scheduler                     0               0       0               0              0
status    u_lane3 to u_ingress, u_scheduler                     0               3       3               0              0
cfg       u_ingress to all partitions                           18              19      19              0              0
scan      port to u_lane0                                       8               0       0               0              0
scan      u_lane0 to u_lane1                                    0               8       8               0              0
scan      port to all partitions                                4               3       4               0              0
scan      u_lane1 to u_lane2                                    0               8       8               0              0
scan      u_lane2 to u_lane3                                    0               8       8               0              0
scan      u_lane3 to u_egress, u_ingress, u_merge, u_row_flags  1               2       8               0              0
reset     u_core_reset to all partitions                        5               3       1               0              0
pass      pass_in to pass_out                                   0               12      0               264            264
other     clock, tie-offs, unit to unit                         85              51      347             0              0
========  ====================================================  ==============  ======  ==============  =============  =============

Tracks at the cuts, with 70% of the free tracks counted usable:

==============  =============  =========  =============  ===========  ======  ====  =====================
Cut             Position (um)  Layers     Wires on them  Free tracks  Usable  Used  Wires on other layers
==============  =============  =========  =============  ===========  ======  ====  =====================
west loop pins  x = 88.6       M4 and M6  662            1785         1249    53%   M2 275
centre          x = 181.4      M4 and M6  963            1784         1248    77%   M2 247
east loop pins  x = 274.3      M4 and M6  558            1785         1249    45%   M2 118
north channel   y = 203.6      M5 and M7  264            4803         3362    8%    none
south channel   y = 51.8       M5 and M7  264            4803         3362    8%    none
==============  =============  =========  =============  ===========  ======  ====  =====================

.. end of the tables written by scripts/bus_plan.py

Findings
========

The figures above come from the final layouts of both levels, those that the full sign-off
runs of the release run (run 14) judged, with flat timing of both levels.

Centre cut. 1,210 wires cross the centre cut, 963 of them on M4 and M6 (77% of the 1,248
usable tracks) and 247 on M2. The specification's first estimate of about 1,000 wires was low
by about a fifth. The 50.22 um spine holds the buses because the router takes M2 for about a
fifth of them. A spine of 55.35 um (205 rows) gives about 120 more usable tracks on M4 and M6,
and it is the first change to make if the buses must leave M2.

Merge position. The merge input registers stand at x = 252 to 259 um and the broadcast
registers at x = 291 um, east of the centre and beside the check-state memories. The partial
buses of the west pair therefore run about 200 um to the merge, with 1,121 and 1,210 buffers,
while those of the east pair have 16 and 10. The merged broadcast has 1,796 buffers for 196
wires. Every loop bus keeps positive slack in the flat view (the least, +165 ps of setup and
+45 ps of hold at the slow corner, is on the merged broadcast), so the loop keeps its six
cycles with the spare station unused.

Pass-through. Both stations stand at the centre of the spine (stage 1 at y = 142.4 um and
stage 2 at y = 113.3 um). All 264 wires cross each channel cut on M5 and M7, against 3,362
usable tracks, and M7 carries 70% of the bus's length. The bus has 1,393 buffers and 528
inverters, with +157 ps of setup and +41 ps of hold slack at the slow corner. At the fast
corner its outputs keep +8.1 ps of hold in the flat view. The design's least hold slack in
that view, +2.8 ps in functional mode and +1.8 ps in shift mode, is on the top's own outputs
m_axis_tuser[6] and s_axil_rdata[17]. Their output budget counts from the mean clock arrival,
which in the flat view takes in the partitions' later registers too.

Clocks. In the flat view the port registers see the clock at a mean of 433.6 ps at the top
and 443.5 to 449.2 ps in the four partitions, and the farthest, u_row_flags.queue[1][40], is
27.8 ps from the common mean, within sign-off's 50 ps. The top's tree step puts a buffer in
front of each partition's clock pin, so that the partition's port registers, 217.1 ps behind
the pin at the slow corner, meet the top's registers beside them. The routed layout has them
10 to 16 ps late.

Scan. The chains cross the spine between the partitions, each hop with about 50 buffers and
at least +174 ps of setup slack at the functional clock. The hop from u_lane3 into the top's
own segment reaches the first flop of each chain's segment, wherever the stitch order puts it,
and keeps +275 ps, and scan_out leaves from a top register.

Making the tables
=================

``make bus-plan`` builds them from the final layouts that the sign-off runs leave, and
``make bus-plan BUS_PLAN_UPDATE=1`` also replaces the tables of this document. A flat layout
session runs flow/scripts/bus_report.tcl on both levels' final netlists with their extracted
parasitics at the slow corner (GARUT_NETLISTS, GARUT_SPEF and GARUT_LANE_SPEF, with
GARUT_CLOCKS=propagated for the built clock tree), and writes the slack at every pin and the
clock arrival at every register on a port path. Given a database of the top (GARUT_ODB) in
place of the netlists, it times the partitions by their views and also writes the design as DEF
and its routing guides, as for the earlier placed and global-routed tables. scripts/bus_plan.py
then reads the DEF, the pin slacks, the LEF files of the kit, the memories and the partition,
and the guides of a global route where there are no routed wires yet, and writes the tables.
It fails when the wires at a cut exceed its usable tracks.

The tables give hold at the slow corner only. Hold at the fast corner is in the flat timing
report of both levels (``make flat-timing``).
