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

Figures from the routed top, built and signed off in the release 1.1 run (run 16). Crossings
come from routed wires, and slack from a session with both levels flat, the built clock tree,
parasitics extracted at both levels (4 partitions).

Buses, with the worst setup and hold slack at the slow corner over every pin of each bus:

========  ====================================================  ================  ================================================================================================================  =============================================  ===================  =============  =============
Bus       Source to sink                                        Bits              Stations at the top (um)                                                                                          Layers                                         Buffers + inverters  Setup          Hold
========  ====================================================  ================  ================================================================================================================  =============================================  ===================  =============  =============
row_in    u_ingress to u_lane0, u_lane2                         169               u_ingress at (45.9, 113.3)                                                                                        M3 28%, M4 6%, M5 50%, M7 11%                  403 + 169            +447 ps        +44 ps
row_in    u_ingress to u_lane1, u_lane3                         169               u_ingress at (60.5, 110.6)                                                                                        M2 23%, M4 31%, M5 12%, M6 19%, M7 10%         1188 + 169           +174 ps        +39 ps
row_read  u_egress to u_lane0                                   8                 u_egress at (6.4, 148.8)                                                                                          M2 18%, M3 54%, M4 7%, M5 22%                  4 + 8                +618 ps        +62 ps
row_read  u_egress to u_lane1                                   8                 u_egress at (192.1, 140.3)                                                                                        M2 15%, M3 35%, M4 17%, M5 32%                 4 + 8                +580 ps        +54 ps
row_read  u_egress to u_lane2                                   8                 u_egress at (7.1, 106.9)                                                                                          M2 18%, M3 61%, M5 16%                         0 + 8                +619 ps        +49 ps
row_read  u_egress to u_lane3                                   8                 u_egress at (191.6, 133.9)                                                                                        M2 5%, M3 38%, M5 48%, M7 8%                   6 + 8                +598 ps        +57 ps
row_out   u_lane0 to u_egress                                   134               u_egress at (206.9, 118.1)                                                                                        M2 26%, M4 40%, M6 26%                         884 + 2              +144 ps        +391 ps
row_out   u_lane1 to u_egress                                   134               u_egress at (206.9, 118.1)                                                                                        M2 8%, M3 21%, M4 16%, M5 56%                  8 + 0                +156 ps        +135 ps
row_out   u_lane2 to u_egress                                   134               u_egress at (206.9, 118.1)                                                                                        M2 20%, M4 39%, M5 5%, M6 30%                  832 + 2              +163 ps        +305 ps
row_out   u_lane3 to u_egress                                   134               u_egress at (206.9, 118.1)                                                                                        M3 15%, M5 75%                                 21 + 2               +183 ps        +117 ps
report    u_lane0 to u_row_flags                                40 (11 unloaded)  u_row_flags at (104.4, 147.3)                                                                                     M2 13%, M3 14%, M4 52%, M5 16%                 35 + 0               +394 ps        +137 ps
report    u_lane1 to u_row_flags                                40 (11 unloaded)  u_row_flags at (111.1, 144.3)                                                                                     M2 22%, M4 48%, M6 25%                         162 + 1              +247 ps        +330 ps
report    u_lane2 to u_row_flags                                40 (11 unloaded)  u_row_flags at (105.1, 132.4)                                                                                     M2 9%, M3 21%, M4 23%, M5 40%, M6 7%           41 + 0               +427 ps        +176 ps
report    u_lane3 to u_row_flags                                40 (11 unloaded)  u_row_flags at (109.2, 136.2)                                                                                     M2 13%, M3 5%, M4 44%, M5 9%, M6 28%           183 + 0              +157 ps        +369 ps
partial   u_lane0 to u_merge                                    195               u_merge at (254.2, 132.4)                                                                                         M2 16%, M4 46%, M5 7%, M6 27%                  1102 + 9             +171 ps        +240 ps
partial   u_lane1 to u_merge                                    195 (3 unloaded)  u_merge at (258.3, 137.6)                                                                                         M3 8%, M5 86%                                  20 + 0               +584 ps        +138 ps
partial   u_lane2 to u_merge                                    195 (3 unloaded)  u_merge at (252.3, 111.8)                                                                                         M2 24%, M4 40%, M5 6%, M6 26%                  1242 + 0             +239 ps        +285 ps
partial   u_lane3 to u_merge                                    195 (3 unloaded)  u_merge at (258.5, 114.1)                                                                                         M3 9%, M5 85%                                  19 + 0               +587 ps        +128 ps
merged    u_merge to all partitions                             196               u_merge at (291.0, 123.0)                                                                                         M2 15%, M3 14%, M4 26%, M5 17%, M6 22%, M7 6%  1826 + 196           +164 ps        +40 ps
sched     u_scheduler to all partitions                         9                 u_scheduler at (150.1, 133.8)                                                                                     M2 10%, M3 12%, M4 33%, M5 14%, M6 22%, M7 9%  69 + 9               +349 ps        +54 ps
status    u_lane0 to u_ingress, u_scheduler                     3                 u_ingress at (131.5, 143.2); u_scheduler at (147.7, 136.2)                                                        M2 14%, M3 12%, M4 30%, M5 43%                 7 + 0                +601 ps        +171 ps
status    u_lane1 to u_ingress, u_scheduler                     3                 u_ingress at (133.1, 137.8); u_scheduler at (156.8, 136.3)                                                        M2 10%, M3 6%, M4 64%, M6 16%                  15 + 0               +390 ps        +243 ps
status    u_lane2 to u_ingress, u_scheduler                     3                 u_ingress at (132.6, 130.0); u_scheduler at (153.0, 132.0)                                                        M3 45%, M4 32%, M7 18%                         8 + 0                +598 ps        +176 ps
status    u_lane3 to u_ingress, u_scheduler                     3                 u_ingress at (144.1, 130.3); u_scheduler at (157.3, 134.3)                                                        M2 7%, M3 6%, M4 47%, M5 6%, M6 30%            15 + 0               +382 ps        +278 ps
cfg       u_ingress to all partitions                           19                u_ingress at (50.6, 148.1)                                                                                        M2 9%, M3 10%, M4 28%, M5 12%, M6 34%, M7 7%   170 + 19             +197 ps        +50 ps
scan      port to u_lane0                                       8                 none at the top                                                                                                   M4 10%, M6 76%, M7 7%                          25 + 0               +87 ps         +123 ps
scan      u_lane0 to u_lane1                                    8                 none at the top                                                                                                   M2 19%, M4 52%, M6 25%                         49 + 0               +196 ps        +420 ps
scan      port to all partitions                                1                 none at the top                                                                                                   M2 20%, M3 42%, M4 24%, M6 9%                  549 + 0              unconstrained  unconstrained
scan      u_lane1 to u_lane2                                    8                 none at the top                                                                                                   M2 13%, M3 8%, M4 49%, M5 11%, M6 17%          51 + 0               +210 ps        +446 ps
scan      u_lane2 to u_lane3                                    8                 none at the top                                                                                                   M2 37%, M4 38%, M6 17%                         53 + 0               +230 ps        +430 ps
scan      u_lane3 to u_egress, u_ingress, u_merge, u_row_flags  8                 u_egress at (223.6, 131.1); u_ingress at (60.7, 112.7); u_merge at (255.2, 116.8); u_row_flags at (108.6, 144.3)  M2 16%, M4 46%, M5 14%, M6 19%                 28 + 0               +316 ps        +174 ps
reset     u_core_reset to all partitions                        1                 u_core_reset at (82.2, 141.1)                                                                                     M2 18%, M3 16%, M4 36%, M5 8%, M6 21%          36 + 4               +115 ps        +60 ps
pass      pass_in to pass_out                                   264               stage 1 at (181.3, 142.4); stage 2 at (181.2, 113.0)                                                              M3 14%, M5 13%, M7 71%                         1366 + 528           +144 ps        +39 ps
========  ====================================================  ================  ================================================================================================================  =============================================  ===================  =============  =============

Wires of each bus at the cuts:

========  ====================================================  ==============  ======  ==============  =============  =============
Bus       Source to sink                                        west loop pins  centre  east loop pins  north channel  south channel
========  ====================================================  ==============  ======  ==============  =============  =============
row_in    u_ingress to u_lane0, u_lane2                         0               0       0               0              0
row_in    u_ingress to u_lane1, u_lane3                         167             171     0               0              0
row_read  u_egress to u_lane0                                   0               0       0               0              0
row_read  u_egress to u_lane1                                   0               1       0               0              0
row_read  u_egress to u_lane2                                   0               0       0               0              0
row_read  u_egress to u_lane3                                   0               0       0               0              0
row_out   u_lane0 to u_egress                                   132             131     0               0              0
row_out   u_lane1 to u_egress                                   0               0       0               0              0
row_out   u_lane2 to u_egress                                   133             134     0               0              0
row_out   u_lane3 to u_egress                                   0               0       0               0              0
report    u_lane0 to u_row_flags                                0               0       0               0              0
report    u_lane1 to u_row_flags                                0               29      29              0              0
report    u_lane2 to u_row_flags                                0               0       0               0              0
report    u_lane3 to u_row_flags                                0               29      28              0              0
partial   u_lane0 to u_merge                                    190             194     0               0              0
partial   u_lane1 to u_merge                                    0               0       0               0              0
partial   u_lane2 to u_merge                                    190             190     0               0              0
partial   u_lane3 to u_merge                                    0               0       0               0              0
merged    u_merge to all partitions                             0               197     200             0              0
sched     u_scheduler to all partitions                         0               10      9               0              0
status    u_lane0 to u_ingress, u_scheduler                     0               0       0               0              0
status    u_lane1 to u_ingress, u_scheduler                     0               3       3               0              0
status    u_lane2 to u_ingress, u_scheduler                     0               0       0               0              0
status    u_lane3 to u_ingress, u_scheduler                     0               3       3               0              0
cfg       u_ingress to all partitions                           18              19      19              0              0
scan      port to u_lane0                                       8               0       0               0              0
scan      u_lane0 to u_lane1                                    0               8       8               0              0
scan      port to all partitions                                5               3       4               0              0
scan      u_lane1 to u_lane2                                    0               8       8               0              0
scan      u_lane2 to u_lane3                                    0               8       8               0              0
scan      u_lane3 to u_egress, u_ingress, u_merge, u_row_flags  1               3       8               0              0
reset     u_core_reset to all partitions                        6               4       1               0              0
pass      pass_in to pass_out                                   0               14      0               264            264
other     clock, tie-offs, unit to unit                         107             57      356             0              0
========  ====================================================  ==============  ======  ==============  =============  =============

Tracks at the cuts, with 70% of the free tracks counted usable:

==============  =============  =========  =============  ===========  ======  ====  =====================
Cut             Position (um)  Layers     Wires on them  Free tracks  Usable  Used  Wires on other layers
==============  =============  =========  =============  ===========  ======  ====  =====================
west loop pins  x = 88.6       M4 and M6  661            1785         1249    53%   M2 296
centre          x = 181.4      M4 and M6  962            1784         1248    77%   M2 254
east loop pins  x = 274.3      M4 and M6  563            1785         1249    45%   M2 121
north channel   y = 203.6      M5 and M7  264            4803         3362    8%    none
south channel   y = 51.8       M5 and M7  264            4803         3362    8%    none
==============  =============  =========  =============  ===========  ======  ====  =====================

.. end of the tables written by scripts/bus_plan.py

Findings
========

The figures above come from the final layouts of both levels, those that the sign-off runs of
the release 1.1 run (run 16) judged, with flat timing of both levels. The top is the routed top
of release 1.0 with ECO 1 applied, which adds its cells in free sites and moves no released
cell, and the partition is that of release 1.0.

Centre cut. 1,216 wires cross the centre cut, 962 of them on M4 and M6 (77% of the 1,248
usable tracks) and 254 on M2. The specification's first estimate of about 1,000 wires was low
by about a fifth. The 50.22 um spine holds the buses because the router takes M2 for about a
fifth of them. A spine of 55.35 um (205 rows) gives about 120 more usable tracks on M4 and M6,
and it is the first change to make if the buses must leave M2.

Merge position. The merge input registers stand at x = 252 to 259 um and the broadcast
registers at x = 291 um, east of the centre and beside the check-state memories. The partial
buses of the west pair therefore run about 200 um to the merge, with 1,102 and 1,242 buffers,
while those of the east pair have 20 and 19. The merged broadcast has 1,826 buffers for 196
wires. Every loop bus keeps positive slack in the flat view (the least, +164 ps of setup and
+40 ps of hold at the slow corner, is on the merged broadcast), so the loop keeps its six
cycles with the spare station unused.

Pass-through. Both stations stand at the centre of the spine (stage 1 at y = 142.4 um and
stage 2 at y = 113.0 um). All 264 wires cross each channel cut on M5 and M7, against 3,362
usable tracks, and M7 carries 71% of the bus's length. The bus has 1,366 buffers and 528
inverters, with +144 ps of setup and +39 ps of hold slack at the slow corner. The design's
least hold slack at the fast corner, +10.5 ps in the flat view, lies on scan inputs of the
spine's registers, and the pass-through's stations are not among the twenty thinnest.

Clocks. In the flat view the port registers see the clock at a mean of 442.8 ps at the top
and 452.1 ps in the partitions, 9.2 ps apart, and the farthest, u_ingress.row_east_index, is
31.6 ps early against their common mean, within sign-off's 50 ps. The top's tree step puts a
buffer in front of each partition's clock pin, so that the partition's port registers, 218.1 ps
behind the pin at the slow corner, meet the top's registers beside them. At that step the
estimate had them within 10 ps, and the routed layout has them 2 to 13 ps late.

Scan. The chains cross the spine between the partitions, each hop with about 50 buffers and
at least +196 ps of setup slack at the functional clock. The hop from u_lane3 into the top's
own segment reaches the first flop of each chain's segment, wherever the stitch order puts it,
and keeps +316 ps, and scan_out leaves from a top register.

1.1 GHz grade
=============

The 1.1 GHz grade keeps the outline, macro places, pins, pin order and layers of release 1.1,
and lays out both levels again with clk at 909 ps, so its buses are routed anew. The tables
below come from the grade's own routed top and the flat timing of both of its levels at 909 ps.
They are written and held to that layout as the tables above are to release 1.1's top.

.. tables of the g1100 grade written by scripts/bus_plan.py

Figures from the routed top, built and signed off at 909 ps in the release 1.2 run (run 22).
Crossings come from routed wires, and slack from a session with both levels flat, the built
clock tree, parasitics extracted at both levels (4 partitions).

Buses, with the worst setup and hold slack at the slow corner over every pin of each bus:

========  ====================================================  ================  ================================================================================================================  =============================================  ===================  =============  =============
Bus       Source to sink                                        Bits              Stations at the top (um)                                                                                          Layers                                         Buffers + inverters  Setup          Hold
========  ====================================================  ================  ================================================================================================================  =============================================  ===================  =============  =============
row_in    u_ingress to u_lane0, u_lane2                         169               u_ingress at (46.5, 111.6)                                                                                        M2 5%, M3 23%, M5 51%, M7 16%                  361 + 169            +365 ps        +39 ps
row_in    u_ingress to u_lane1, u_lane3                         169               u_ingress at (62.6, 110.0)                                                                                        M2 22%, M3 7%, M4 30%, M5 13%, M6 18%, M7 10%  1154 + 169           +119 ps        +47 ps
row_read  u_egress to u_lane0                                   8                 u_egress at (7.8, 148.6)                                                                                          M2 20%, M3 8%, M4 29%, M6 38%                  40 + 8               +278 ps        +113 ps
row_read  u_egress to u_lane1                                   8                 u_egress at (191.6, 141.1)                                                                                        M2 10%, M3 49%, M4 31%, M5 10%                 10 + 8               +504 ps        +61 ps
row_read  u_egress to u_lane2                                   8                 u_egress at (7.1, 107.2)                                                                                          M2 20%, M3 61%, M4 6%, M5 13%                  1 + 8                +547 ps        +51 ps
row_read  u_egress to u_lane3                                   8                 u_egress at (191.7, 133.1)                                                                                        M3 54%, M5 20%, M7 19%                         8 + 8                +488 ps        +62 ps
row_out   u_lane0 to u_egress                                   134               u_egress at (207.7, 110.6)                                                                                        M2 25%, M3 6%, M4 37%, M6 28%                  821 + 2              +102 ps        +329 ps
row_out   u_lane1 to u_egress                                   134               u_egress at (207.7, 110.6)                                                                                        M2 8%, M3 22%, M4 14%, M5 56%                  8 + 2                +209 ps        +128 ps
row_out   u_lane2 to u_egress                                   134               u_egress at (207.7, 110.6)                                                                                        M2 22%, M3 9%, M4 33%, M5 7%, M6 28%           947 + 2              +105 ps        +284 ps
row_out   u_lane3 to u_egress                                   134               u_egress at (207.7, 110.6)                                                                                        M2 5%, M3 17%, M4 6%, M5 71%                   10 + 2               +236 ps        +91 ps
report    u_lane0 to u_row_flags                                40 (11 unloaded)  u_row_flags at (114.2, 147.3)                                                                                     M2 7%, M3 23%, M4 44%, M5 21%                  21 + 0               +308 ps        +124 ps
report    u_lane1 to u_row_flags                                40 (11 unloaded)  u_row_flags at (114.3, 144.0)                                                                                     M2 19%, M4 48%, M6 27%                         179 + 0              +109 ps        +298 ps
report    u_lane2 to u_row_flags                                40 (11 unloaded)  u_row_flags at (114.9, 132.2)                                                                                     M2 10%, M3 29%, M4 11%, M5 34%, M7 13%         42 + 0               +307 ps        +140 ps
report    u_lane3 to u_row_flags                                40 (11 unloaded)  u_row_flags at (114.7, 137.6)                                                                                     M2 11%, M4 44%, M5 11%, M6 28%                 179 + 0              +185 ps        +351 ps
partial   u_lane0 to u_merge                                    195               u_merge at (253.1, 138.4)                                                                                         M2 20%, M4 46%, M5 5%, M6 25%                  1144 + 5             +124 ps        +198 ps
partial   u_lane1 to u_merge                                    195 (3 unloaded)  u_merge at (258.9, 144.0)                                                                                         M3 5%, M5 89%                                  4 + 0                +537 ps        +93 ps
partial   u_lane2 to u_merge                                    195 (3 unloaded)  u_merge at (245.7, 111.1)                                                                                         M2 22%, M3 7%, M4 40%, M5 7%, M6 24%           1101 + 0             +142 ps        +194 ps
partial   u_lane3 to u_merge                                    195 (3 unloaded)  u_merge at (258.8, 113.5)                                                                                         M3 6%, M5 90%                                  3 + 0                +538 ps        +86 ps
merged    u_merge to all partitions                             196               u_merge at (290.9, 123.0)                                                                                         M2 17%, M3 16%, M4 25%, M5 17%, M6 21%, M7 5%  1630 + 196           +130 ps        +39 ps
sched     u_scheduler to all partitions                         9                 u_scheduler at (132.3, 135.7)                                                                                     M2 10%, M3 14%, M4 34%, M5 14%, M6 21%, M7 7%  69 + 9               +243 ps        +51 ps
status    u_lane0 to u_ingress, u_scheduler                     3                 u_ingress at (131.1, 140.5); u_scheduler at (139.6, 139.7)                                                        M3 41%, M4 28%, M5 29%                         4 + 0                +536 ps        +114 ps
status    u_lane1 to u_ingress, u_scheduler                     3                 u_ingress at (133.8, 137.6); u_scheduler at (196.9, 138.6)                                                        M2 7%, M4 46%, M5 5%, M6 38%                   11 + 0               +347 ps        +118 ps
status    u_lane2 to u_ingress, u_scheduler                     3                 u_ingress at (131.0, 134.1); u_scheduler at (139.0, 134.1)                                                        M3 42%, M4 14%, M5 16%, M7 28%                 4 + 0                +538 ps        +123 ps
status    u_lane3 to u_ingress, u_scheduler                     3                 u_ingress at (133.0, 134.3); u_scheduler at (142.7, 133.5)                                                        M2 9%, M3 5%, M4 42%, M5 7%, M6 33%            16 + 0               +320 ps        +264 ps
cfg       u_ingress to all partitions                           19                u_ingress at (55.9, 148.1)                                                                                        M2 16%, M3 15%, M4 25%, M5 12%, M6 28%         140 + 19             +153 ps        +51 ps
scan      u_lane0 to u_lane1                                    8                 none at the top                                                                                                   M2 12%, M4 53%, M6 30%                         44 + 0               +182 ps        +377 ps
scan      port to all partitions                                1                 none at the top                                                                                                   M2 22%, M3 41%, M4 26%, M6 7%                  545 + 0              unconstrained  unconstrained
scan      u_lane1 to u_lane2                                    8                 none at the top                                                                                                   M2 16%, M3 8%, M4 33%, M5 10%, M6 29%          53 + 0               +139 ps        +448 ps
scan      u_lane2 to u_lane3                                    8                 none at the top                                                                                                   M2 31%, M4 48%, M6 14%                         56 + 0               +138 ps        +442 ps
scan      u_lane3 to u_egress, u_ingress, u_merge, u_row_flags  8                 u_egress at (230.0, 125.4); u_ingress at (65.7, 110.6); u_merge at (266.5, 106.8); u_row_flags at (116.6, 137.0)  M2 16%, M4 31%, M5 7%, M6 35%, M7 6%           27 + 0               +238 ps        +133 ps
reset     u_core_reset to all partitions                        1                 u_core_reset at (137.8, 137.8)                                                                                    M2 11%, M3 14%, M4 50%, M5 8%, M6 17%          51 + 3               +69 ps         +63 ps
pass      pass_in to pass_out                                   264               stage 1 at (181.3, 144.2); stage 2 at (181.7, 111.9)                                                              M3 13%, M5 9%, M7 71%                          1813 + 528           +60 ps         +60 ps
========  ====================================================  ================  ================================================================================================================  =============================================  ===================  =============  =============

Wires of each bus at the cuts:

========  ====================================================  ==============  ======  ==============  =============  =============
Bus       Source to sink                                        west loop pins  centre  east loop pins  north channel  south channel
========  ====================================================  ==============  ======  ==============  =============  =============
row_in    u_ingress to u_lane0, u_lane2                         0               0       0               0              0
row_in    u_ingress to u_lane1, u_lane3                         169             166     0               0              0
row_read  u_egress to u_lane0                                   8               0       0               0              0
row_read  u_egress to u_lane1                                   0               1       0               0              0
row_read  u_egress to u_lane2                                   0               0       0               0              0
row_read  u_egress to u_lane3                                   0               0       0               0              0
row_out   u_lane0 to u_egress                                   132             131     0               0              0
row_out   u_lane1 to u_egress                                   0               0       0               0              0
row_out   u_lane2 to u_egress                                   132             119     0               0              0
row_out   u_lane3 to u_egress                                   0               0       0               0              0
report    u_lane0 to u_row_flags                                0               0       0               0              0
report    u_lane1 to u_row_flags                                0               29      29              0              0
report    u_lane2 to u_row_flags                                0               0       0               0              0
report    u_lane3 to u_row_flags                                0               29      29              0              0
partial   u_lane0 to u_merge                                    195             195     0               0              0
partial   u_lane1 to u_merge                                    0               0       0               0              0
partial   u_lane2 to u_merge                                    191             178     0               0              0
partial   u_lane3 to u_merge                                    0               0       0               0              0
merged    u_merge to all partitions                             1               193     203             0              0
sched     u_scheduler to all partitions                         0               9       9               0              0
status    u_lane0 to u_ingress, u_scheduler                     0               0       0               0              0
status    u_lane1 to u_ingress, u_scheduler                     0               2       3               0              0
status    u_lane2 to u_ingress, u_scheduler                     0               0       0               0              0
status    u_lane3 to u_ingress, u_scheduler                     0               3       3               0              0
cfg       u_ingress to all partitions                           18              18      19              0              0
scan      u_lane0 to u_lane1                                    0               8       8               0              0
scan      port to all partitions                                4               5       5               0              0
scan      u_lane1 to u_lane2                                    0               8       8               0              0
scan      u_lane2 to u_lane3                                    0               6       8               0              0
scan      u_lane3 to u_egress, u_ingress, u_merge, u_row_flags  1               2       8               0              0
reset     u_core_reset to all partitions                        4               4       3               0              0
pass      pass_in to pass_out                                   0               17      0               264            264
other     clock, tie-offs, unit to unit                         111             68      363             0              0
========  ====================================================  ==============  ======  ==============  =============  =============

Tracks at the cuts, with 70% of the free tracks counted usable:

==============  =============  =========  =============  ===========  ======  ====  =====================
Cut             Position (um)  Layers     Wires on them  Free tracks  Usable  Used  Wires on other layers
==============  =============  =========  =============  ===========  ======  ====  =====================
west loop pins  x = 88.6       M4 and M6  641            1785         1249    51%   M2 325
centre          x = 181.4      M4 and M6  942            1784         1248    75%   M2 249
east loop pins  x = 274.3      M4 and M6  595            1785         1249    48%   M2 103
north channel   y = 203.6      M5 and M7  264            4803         3362    8%    none
south channel   y = 51.8       M5 and M7  264            4803         3362    8%    none
==============  =============  =========  =============  ===========  ======  ====  =====================

.. end of the tables of the g1100 grade written by scripts/bus_plan.py

Findings of the grade
---------------------

The grade's flat slack is positive on every bus. The thinnest setup figures at the slow corner
are those of the pass-through (+60 ps, with 1,813 buffers and 528 inverters against 1,366 and 528
in release 1.1) and the core reset (+69 ps). Of the loop buses the merged broadcast is the
tightest, +130 ps of setup and +39 ps of hold, so the loop keeps its six cycles with the spare
station unused. The row_out buses of the west pair read +102 and +105 ps.

The pass-through's 264 output drivers are spread over a box of the spine 59 um wide and 19 um
tall before the last legalization, since gathered in the lowest rows of the pass-through
corridor, where the grid has no M7 straps, they dropped VSS by 2.56%.

The centre cut carries 1,191 wires, 942 of them on M4 and M6 (75% of the 1,248 usable tracks)
and 249 on M2, against 1,216 in release 1.1. The spine's height is unchanged.

Each chain's head flop is one of u_egress's row_read registers beside the west edge, so u_lane0's
scan_in hangs on the nets of u_lane0's row_read pins. The tables count that hop with row_read of
u_lane0, and the scan bus has no row from the ports to u_lane0.

The port registers see the clock within 31.0 ps of their common mean (at
u_lane3/u_row_buffer.report_flags[0]), against sign-off's bar of 45.45 ps at 909 ps, and the
top's registers arrive 10.0 ps before the partitions' on average.

Low-power revision
==================

The low-power revision keeps the outline, macro places, pins, pin order and layers of release
1.1 and its clock of 1,000 ps. Both levels are laid out again with the revision's added clock
gates and spare cells, so the buses are routed anew. The tables below come from the revision's
routed top and the flat timing of both of its levels, and they are held to that layout as the
tables above are to release 1.1's top.

.. tables of the low-power revision written by scripts/bus_plan.py

Figures from the routed top, built and signed off in the release 1.3 run (run 26). Crossings
come from routed wires, and slack from a session with both levels flat, the built clock tree,
parasitics extracted at both levels (4 partitions).

Buses, with the worst setup and hold slack at the slow corner over every pin of each bus:

========  =========================================  ================  ====================================================================================  =============================================  ===================  =============  =============
Bus       Source to sink                             Bits              Stations at the top (um)                                                              Layers                                         Buffers + inverters  Setup          Hold
========  =========================================  ================  ====================================================================================  =============================================  ===================  =============  =============
row_in    u_ingress to u_lane0, u_lane2              169               u_ingress at (46.5, 113.0)                                                            M2 5%, M3 24%, M5 49%, M7 16%                  399 + 169            +430 ps        +45 ps
row_in    u_ingress to u_lane1, u_lane3              169               u_ingress at (61.3, 109.8)                                                            M2 22%, M3 6%, M4 31%, M5 13%, M6 18%, M7 9%   1228 + 169           +157 ps        +37 ps
row_read  u_egress to u_lane0                        8                 u_egress at (6.7, 148.9)                                                              M2 21%, M3 56%, M5 19%                         6 + 8                +600 ps        +60 ps
row_read  u_egress to u_lane1                        8                 u_egress at (191.5, 141.6)                                                            M2 7%, M3 32%, M4 31%, M5 24%, M6 6%           8 + 8                +562 ps        +37 ps
row_read  u_egress to u_lane2                        8                 u_egress at (7.2, 107.5)                                                              M2 17%, M3 41%, M5 37%                         3 + 8                +602 ps        +50 ps
row_read  u_egress to u_lane3                        8                 u_egress at (192.5, 116.9)                                                            M2 17%, M3 26%, M4 37%, M5 16%                 11 + 8               +543 ps        +54 ps
row_out   u_lane0 to u_egress                        134               u_egress at (211.5, 116.8)                                                            M2 27%, M3 6%, M4 37%, M6 26%                  925 + 2              +130 ps        +387 ps
row_out   u_lane1 to u_egress                        134               u_egress at (211.5, 116.8)                                                            M2 8%, M3 20%, M4 15%, M5 56%                  9 + 2                +244 ps        +136 ps
row_out   u_lane2 to u_egress                        134               u_egress at (211.5, 116.8)                                                            M2 24%, M3 6%, M4 37%, M5 6%, M6 27%           881 + 2              +141 ps        +283 ps
row_out   u_lane3 to u_egress                        134               u_egress at (211.5, 116.8)                                                            M3 14%, M5 76%                                 18 + 2               +271 ps        +118 ps
report    u_lane0 to u_row_flags                     40 (11 unloaded)  u_row_flags at (107.6, 147.3)                                                         M2 13%, M3 17%, M4 49%, M5 14%, M6 7%          40 + 0               +382 ps        +169 ps
report    u_lane1 to u_row_flags                     40 (11 unloaded)  u_row_flags at (114.6, 146.2)                                                         M2 25%, M4 48%, M6 22%                         180 + 1              +192 ps        +337 ps
report    u_lane2 to u_row_flags                     40 (11 unloaded)  u_row_flags at (107.3, 135.7)                                                         M3 31%, M4 25%, M5 34%, M6 6%                  53 + 0               +347 ps        +188 ps
report    u_lane3 to u_row_flags                     40 (11 unloaded)  u_row_flags at (113.1, 138.1)                                                         M2 13%, M3 7%, M4 42%, M5 9%, M6 28%           183 + 0              +212 ps        +372 ps
partial   u_lane0 to u_merge                         195               u_merge at (252.9, 134.2)                                                             M2 17%, M4 46%, M5 6%, M6 26%                  1151 + 7             +243 ps        +242 ps
partial   u_lane1 to u_merge                         195 (3 unloaded)  u_merge at (258.7, 138.2)                                                             M3 8%, M5 86%                                  2 + 0                +605 ps        +85 ps
partial   u_lane2 to u_merge                         195 (3 unloaded)  u_merge at (248.7, 112.0)                                                             M2 26%, M3 6%, M4 39%, M5 7%, M6 23%           1226 + 0             +206 ps        +247 ps
partial   u_lane3 to u_merge                         195 (3 unloaded)  u_merge at (258.6, 113.7)                                                             M3 9%, M5 85%                                  3 + 0                +543 ps        +84 ps
merged    u_merge to all partitions                  196               u_merge at (291.5, 123.3)                                                             M2 16%, M3 15%, M4 23%, M5 18%, M6 22%, M7 6%  1866 + 196           +148 ps        +39 ps
sched     u_scheduler to all partitions              9                 u_scheduler at (135.0, 135.4)                                                         M2 8%, M3 10%, M4 39%, M5 18%, M6 17%, M7 8%   87 + 9               +263 ps        +47 ps
status    u_lane0 to u_ingress, u_scheduler          3                 u_ingress at (131.9, 139.2); u_scheduler at (132.0, 137.6)                            M2 7%, M3 26%, M5 64%                          6 + 0                +625 ps        +146 ps
status    u_lane1 to u_ingress, u_scheduler          3                 u_ingress at (135.2, 133.5); u_scheduler at (135.9, 138.1)                            M2 26%, M4 56%, M6 8%                          18 + 0               +392 ps        +320 ps
status    u_lane2 to u_ingress, u_scheduler          3                 u_ingress at (131.6, 131.9); u_scheduler at (133.9, 131.8)                            M3 44%, M5 48%                                 9 + 0                +582 ps        +202 ps
status    u_lane3 to u_ingress, u_scheduler          3                 u_ingress at (136.8, 130.3); u_scheduler at (137.9, 129.9)                            M2 9%, M3 6%, M4 40%, M5 9%, M6 36%            19 + 0               +329 ps        +326 ps
cfg       u_ingress to all partitions                19                u_ingress at (53.6, 148.1)                                                            M2 10%, M3 8%, M4 30%, M5 12%, M6 30%, M7 11%  187 + 19             +213 ps        +50 ps
scan      port to u_lane0                            8                 none at the top                                                                       M4 17%, M5 7%, M6 69%                          43 + 0               +53 ps         +150 ps
scan      u_lane0 to u_lane1                         8                 none at the top                                                                       M2 24%, M4 57%, M6 15%                         42 + 0               +247 ps        +398 ps
scan      port to all partitions                     1                 none at the top                                                                       M2 21%, M3 40%, M4 25%, M6 8%                  558 + 0              unconstrained  unconstrained
scan      u_lane1 to u_lane2                         8                 none at the top                                                                       M2 20%, M4 33%, M5 14%, M6 25%                 58 + 0               +183 ps        +455 ps
scan      u_lane2 to u_lane3                         8                 none at the top                                                                       M2 35%, M4 35%, M6 22%                         57 + 0               +170 ps        +479 ps
scan      u_lane3 to u_egress, u_merge, u_row_flags  8                 u_egress at (225.0, 125.4); u_merge at (262.7, 107.6); u_row_flags at (111.2, 141.3)  M2 13%, M3 5%, M4 35%, M5 9%, M6 32%, M7 6%    24 + 0               +410 ps        +161 ps
reset     u_core_reset to all partitions             1                 u_core_reset at (61.4, 137.8)                                                         M2 11%, M3 12%, M4 34%, M6 32%, M7 6%          48 + 3               +159 ps        +122 ps
pass      pass_in to pass_out                        264               stage 1 at (181.2, 140.8); stage 2 at (181.7, 113.9)                                  M3 15%, M5 14%, M7 69%                         1550 + 528           +88 ps         +27 ps
========  =========================================  ================  ====================================================================================  =============================================  ===================  =============  =============

Wires of each bus at the cuts:

========  =========================================  ==============  ======  ==============  =============  =============
Bus       Source to sink                             west loop pins  centre  east loop pins  north channel  south channel
========  =========================================  ==============  ======  ==============  =============  =============
row_in    u_ingress to u_lane0, u_lane2              0               0       0               0              0
row_in    u_ingress to u_lane1, u_lane3              170             161     0               0              0
row_read  u_egress to u_lane0                        0               0       0               0              0
row_read  u_egress to u_lane1                        0               1       0               0              0
row_read  u_egress to u_lane2                        0               0       0               0              0
row_read  u_egress to u_lane3                        1               1       0               0              0
row_out   u_lane0 to u_egress                        134             134     0               0              0
row_out   u_lane1 to u_egress                        0               0       0               0              0
row_out   u_lane2 to u_egress                        134             132     0               0              0
row_out   u_lane3 to u_egress                        0               0       0               0              0
report    u_lane0 to u_row_flags                     0               0       0               0              0
report    u_lane1 to u_row_flags                     0               29      29              0              0
report    u_lane2 to u_row_flags                     0               0       0               0              0
report    u_lane3 to u_row_flags                     0               28      29              0              0
partial   u_lane0 to u_merge                         194             193     0               0              0
partial   u_lane1 to u_merge                         0               0       0               0              0
partial   u_lane2 to u_merge                         191             188     0               0              0
partial   u_lane3 to u_merge                         0               0       0               0              0
merged    u_merge to all partitions                  1               183     199             0              0
sched     u_scheduler to all partitions              0               10      9               0              0
status    u_lane0 to u_ingress, u_scheduler          0               0       0               0              0
status    u_lane1 to u_ingress, u_scheduler          0               3       3               0              0
status    u_lane2 to u_ingress, u_scheduler          0               0       0               0              0
status    u_lane3 to u_ingress, u_scheduler          0               3       3               0              0
cfg       u_ingress to all partitions                17              19      19              0              0
scan      port to u_lane0                            8               0       0               0              0
scan      u_lane0 to u_lane1                         0               8       8               0              0
scan      port to all partitions                     7               4       4               0              0
scan      u_lane1 to u_lane2                         0               8       8               0              0
scan      u_lane2 to u_lane3                         0               8       8               0              0
scan      u_lane3 to u_egress, u_merge, u_row_flags  0               1       8               0              0
reset     u_core_reset to all partitions             5               4       2               0              0
pass      pass_in to pass_out                        0               15      0               264            264
other     clock, tie-offs, unit to unit              99              69      342             0              0
========  =========================================  ==============  ======  ==============  =============  =============

Tracks at the cuts, with 70% of the free tracks counted usable:

==============  =============  =========  =============  ===========  ======  ====  =====================
Cut             Position (um)  Layers     Wires on them  Free tracks  Usable  Used  Wires on other layers
==============  =============  =========  =============  ===========  ======  ====  =====================
west loop pins  x = 88.6       M4 and M6  652            1785         1249    52%   M2 309
centre          x = 181.4      M4 and M6  927            1784         1248    74%   M2 275
east loop pins  x = 274.3      M4 and M6  535            1785         1249    43%   M2 136
north channel   y = 203.6      M5 and M7  264            4803         3362    8%    none
south channel   y = 51.8       M5 and M7  264            4803         3362    8%    none
==============  =============  =========  =============  ===========  ======  ====  =====================

.. end of the tables of the low-power revision written by scripts/bus_plan.py

Release 1.4
===========

Release 1.4's top is synthesized and laid out again against the revision's partition, in the
revision's outline, pins, macro places and grid, with ROW_FAILED and the mends of four faults
at the top's ports. No bus gains or loses a station; placement, repeaters and routing are new.
The tables below come from release 1.4's top run and the revision's partition run.

.. tables of the release 1.4 top written by scripts/bus_plan.py

Figures from the routed top, built and signed off in the release 1.4 run (run 31). Crossings
come from routed wires, and slack from a session with both levels flat, the built clock tree,
parasitics extracted at both levels (4 partitions).

Buses, with the worst setup and hold slack at the slow corner over every pin of each bus:

========  ======================================  ================  ================================================================================  =============================================  ===================  =============  =============
Bus       Source to sink                          Bits              Stations at the top (um)                                                          Layers                                         Buffers + inverters  Setup          Hold
========  ======================================  ================  ================================================================================  =============================================  ===================  =============  =============
row_in    u_ingress to u_lane0, u_lane2           169               u_ingress at (48.1, 113.0)                                                        M2 6%, M3 23%, M5 49%, M7 17%                  380 + 169            +426 ps        +42 ps
row_in    u_ingress to u_lane1, u_lane3           169               u_ingress at (61.1, 110.0)                                                        M2 21%, M3 5%, M4 30%, M5 13%, M6 22%, M7 9%   1170 + 169           +161 ps        +40 ps
row_read  u_egress to u_lane0                     8                 u_egress at (6.8, 148.4)                                                          M2 14%, M3 39%, M4 7%, M5 41%                  7 + 8                +595 ps        +50 ps
row_read  u_egress to u_lane1                     8                 u_egress at (192.1, 138.1)                                                        M2 11%, M3 57%, M5 29%                         9 + 8                +537 ps        +60 ps
row_read  u_egress to u_lane2                     8                 u_egress at (6.3, 107.1)                                                          M2 16%, M3 57%, M4 7%, M5 19%                  1 + 8                +612 ps        +60 ps
row_read  u_egress to u_lane3                     8                 u_egress at (192.1, 126.1)                                                        M2 11%, M3 22%, M4 33%, M5 23%, M6 8%          12 + 8               +563 ps        +62 ps
row_out   u_lane0 to u_egress                     134               u_egress at (208.7, 116.5)                                                        M2 26%, M3 5%, M4 38%, M6 27%                  899 + 2              +111 ps        +390 ps
row_out   u_lane1 to u_egress                     134               u_egress at (208.7, 116.5)                                                        M2 8%, M3 16%, M4 17%, M5 60%                  7 + 0                +186 ps        +149 ps
row_out   u_lane2 to u_egress                     134               u_egress at (208.7, 116.5)                                                        M2 20%, M4 42%, M5 5%, M6 28%                  863 + 2              +130 ps        +304 ps
row_out   u_lane3 to u_egress                     134               u_egress at (208.7, 116.5)                                                        M3 15%, M5 76%                                 15 + 2               +217 ps        +121 ps
report    u_lane0 to u_row_flags                  40 (11 unloaded)  u_row_flags at (111.9, 147.3)                                                     M2 14%, M3 17%, M4 49%, M5 18%                 36 + 0               +420 ps        +166 ps
report    u_lane1 to u_row_flags                  40 (11 unloaded)  u_row_flags at (119.5, 145.7)                                                     M2 26%, M4 48%, M6 20%                         164 + 1              +151 ps        +320 ps
report    u_lane2 to u_row_flags                  40 (11 unloaded)  u_row_flags at (112.4, 136.5)                                                     M3 35%, M4 18%, M5 37%                         52 + 0               +416 ps        +195 ps
report    u_lane3 to u_row_flags                  40 (11 unloaded)  u_row_flags at (118.0, 138.6)                                                     M2 12%, M3 7%, M4 43%, M5 10%, M6 28%          182 + 0              +170 ps        +382 ps
partial   u_lane0 to u_merge                      195               u_merge at (254.7, 132.0)                                                         M2 18%, M4 46%, M5 7%, M6 26%                  1100 + 7             +114 ps        +244 ps
partial   u_lane1 to u_merge                      195 (3 unloaded)  u_merge at (258.5, 136.2)                                                         M3 7%, M5 91%                                  30 + 0               +595 ps        +122 ps
partial   u_lane2 to u_merge                      195 (3 unloaded)  u_merge at (250.8, 114.1)                                                         M2 22%, M4 42%, M5 6%, M6 27%                  1170 + 0             +240 ps        +275 ps
partial   u_lane3 to u_merge                      195 (3 unloaded)  u_merge at (259.2, 112.7)                                                         M3 9%, M5 87%                                  14 + 0               +586 ps        +120 ps
merged    u_merge to all partitions               196               u_merge at (290.5, 123.3)                                                         M2 16%, M3 15%, M4 25%, M5 18%, M6 20%, M7 5%  1830 + 196           +155 ps        +44 ps
sched     u_scheduler to all partitions           9                 u_scheduler at (136.7, 134.9)                                                     M2 13%, M3 10%, M4 27%, M5 18%, M6 25%, M7 7%  71 + 9               +228 ps        +44 ps
status    u_lane0 to u_ingress, u_scheduler       3                 u_ingress at (130.9, 143.8); u_scheduler at (165.6, 136.1)                        M2 39%, M3 8%, M4 22%, M5 30%                  7 + 0                +580 ps        +155 ps
status    u_lane1 to u_ingress, u_scheduler       3                 u_ingress at (132.3, 139.5); u_scheduler at (167.6, 138.5)                        M2 19%, M4 45%, M5 6%, M6 27%                  15 + 0               +388 ps        +212 ps
status    u_lane2 to u_ingress, u_scheduler       3                 u_ingress at (131.5, 133.5); u_scheduler at (165.7, 131.5)                        M2 31%, M3 28%, M4 13%, M5 28%                 6 + 0                +566 ps        +146 ps
status    u_lane3 to u_ingress, u_scheduler       3                 u_ingress at (132.9, 133.5); u_scheduler at (167.6, 132.0)                        M2 9%, M3 5%, M4 49%, M5 11%, M6 26%           17 + 0               +324 ps        +248 ps
cfg       u_ingress to all partitions             19                u_ingress at (59.0, 147.6)                                                        M2 10%, M3 7%, M4 29%, M5 13%, M6 32%, M7 10%  187 + 19             +190 ps        +44 ps
scan      port to u_lane0                         8                 none at the top                                                                   M4 14%, M6 77%                                 34 + 0               +86 ps         +138 ps
scan      u_lane0 to u_lane1                      8                 none at the top                                                                   M2 17%, M4 53%, M6 26%                         44 + 0               +234 ps        +369 ps
scan      port to all partitions                  1                 none at the top                                                                   M2 23%, M3 42%, M4 26%, M6 6%                  573 + 0              unconstrained  unconstrained
scan      u_lane1 to u_lane2                      8                 none at the top                                                                   M2 22%, M3 7%, M4 34%, M5 13%, M6 22%          56 + 0               +161 ps        +450 ps
scan      u_lane2 to u_lane3                      8                 none at the top                                                                   M2 28%, M4 40%, M6 25%                         59 + 0               +167 ps        +453 ps
scan      u_lane3 to u_egress, u_merge, u_status  8                 u_egress at (220.8, 120.8); u_merge at (258.2, 116.4); u_status at (53.2, 143.5)  M2 16%, M4 47%, M5 15%, M6 18%                 30 + 0               +293 ps        +139 ps
reset     u_core_reset to all partitions          1                 u_core_reset at (69.4, 137.3)                                                     M2 8%, M3 13%, M4 32%, M5 9%, M6 35%           44 + 2               +139 ps        +93 ps
pass      pass_in to pass_out                     264               stage 1 at (181.3, 140.8); stage 2 at (181.6, 113.5)                              M3 14%, M5 14%, M7 70%                         1473 + 528           +141 ps        +40 ps
========  ======================================  ================  ================================================================================  =============================================  ===================  =============  =============

Wires of each bus at the cuts:

========  ======================================  ==============  ======  ==============  =============  =============
Bus       Source to sink                          west loop pins  centre  east loop pins  north channel  south channel
========  ======================================  ==============  ======  ==============  =============  =============
row_in    u_ingress to u_lane0, u_lane2           0               0       0               0              0
row_in    u_ingress to u_lane1, u_lane3           169             170     0               0              0
row_read  u_egress to u_lane0                     0               0       0               0              0
row_read  u_egress to u_lane1                     0               0       0               0              0
row_read  u_egress to u_lane2                     0               0       0               0              0
row_read  u_egress to u_lane3                     1               1       0               0              0
row_out   u_lane0 to u_egress                     131             134     0               0              0
row_out   u_lane1 to u_egress                     0               0       0               0              0
row_out   u_lane2 to u_egress                     134             132     0               0              0
row_out   u_lane3 to u_egress                     0               0       0               0              0
report    u_lane0 to u_row_flags                  0               0       0               0              0
report    u_lane1 to u_row_flags                  0               29      29              0              0
report    u_lane2 to u_row_flags                  0               0       0               0              0
report    u_lane3 to u_row_flags                  0               29      29              0              0
partial   u_lane0 to u_merge                      195             194     0               0              0
partial   u_lane1 to u_merge                      0               0       0               0              0
partial   u_lane2 to u_merge                      192             192     0               0              0
partial   u_lane3 to u_merge                      0               0       0               0              0
merged    u_merge to all partitions               0               197     207             0              0
sched     u_scheduler to all partitions           0               9       9               0              0
status    u_lane0 to u_ingress, u_scheduler       0               1       0               0              0
status    u_lane1 to u_ingress, u_scheduler       0               2       3               0              0
status    u_lane2 to u_ingress, u_scheduler       0               1       0               0              0
status    u_lane3 to u_ingress, u_scheduler       0               2       3               0              0
cfg       u_ingress to all partitions             18              19      19              0              0
scan      port to u_lane0                         7               0       0               0              0
scan      u_lane0 to u_lane1                      0               8       8               0              0
scan      port to all partitions                  9               3       5               0              0
scan      u_lane1 to u_lane2                      0               8       8               0              0
scan      u_lane2 to u_lane3                      0               8       7               0              0
scan      u_lane3 to u_egress, u_merge, u_status  1               1       8               0              0
reset     u_core_reset to all partitions          6               4       1               0              0
pass      pass_in to pass_out                     0               9       0               264            264
other     clock, tie-offs, unit to unit           113             71      348             0              0
========  ======================================  ==============  ======  ==============  =============  =============

Tracks at the cuts, with 70% of the free tracks counted usable:

==============  =============  =========  =============  ===========  ======  ====  =====================
Cut             Position (um)  Layers     Wires on them  Free tracks  Usable  Used  Wires on other layers
==============  =============  =========  =============  ===========  ======  ====  =====================
west loop pins  x = 88.6       M4 and M6  686            1785         1249    55%   M2 290
centre          x = 181.4      M4 and M6  973            1784         1248    78%   M2 251
east loop pins  x = 274.3      M4 and M6  540            1785         1249    43%   M2 144
north channel   y = 203.6      M5 and M7  264            4803         3362    8%    none
south channel   y = 51.8       M5 and M7  264            4803         3362    8%    none
==============  =============  =========  =============  ===========  ======  ====  =====================

.. end of the tables of the release 1.4 top written by scripts/bus_plan.py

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

``make grade-bus-plan`` does the same on the grade's layouts, with CLK_PERIOD=909 for the flat
session, and ``make grade-doc-update`` and ``make grade-doc-checks`` write and check the
grade's tables, between the markers that name the grade.

``make lp-bus-plan`` does the same on the revision's layouts, and ``make lp-doc-update`` and
``make lp-doc-checks`` write and check the revision's tables, between the markers that name the
revision.

``make r14-bus-plan`` does the same on release 1.4's top with the revision's partition, and
``make r14-doc-update`` and ``make r14-doc-checks`` write and check its tables, between the
markers that name it.

The tables give hold at the slow corner only. Hold at the fast corner is in the flat timing
report of both levels (``make flat-timing``).
