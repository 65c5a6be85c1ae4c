======================================
Port budgets of the row-lane partition
======================================

Every port of garut_row_lane but clk and the scan ports is registered inside the partition,
so a path across its boundary runs from a flop on one side to a flop on the other within one
cycle of clk, 1,000 ps. The partition's SDC splits that cycle at the pin. For an input, the top
has 650 ps from the clock edge until the data reaches the pin (input delay), and for an output
the top has 650 ps from the pin to its own capturing flop (output delay). The partition keeps
the other 350 ps, and its own checks spend 30 ps of that on setup uncertainty. Both minimum
delays are 0 ps, so each side must meet hold by itself, with 8 ps of hold uncertainty inside.
The budgets count from the mean clock arrival at the partition's registers. In each session
the SDC names the register nearest that mean as the reference pin of every port delay.

Figures
=======

All slack is in ps, setup at the slow corner (SS) and hold at the fast corner (FF), and a
group's figure is its worst over the group's pins and, outside and flat, over all four
partitions. Each session times one corner in functional mode, with the built clock trees
propagated and the parasitics that the sign-off runs extracted.

Inside
    The partition alone, its final netlist with its SPEF and its SDC. The figure is the slack
    of the partition's own paths from an input port or to an output port against the port's
    budget, as the SDC sets it, clock uncertainty included.

Outside
    The top alone, its final netlist with its SPEF and its SDC, with each partition as its
    timing view (Liberty) of the same corner. Let b be the clock arrival at the partition's
    reference register in the flat design of the same corner, midway between its early and
    late arrival. For an input pin, setup slack is b + 650 ps less the latest arrival at the
    pin, and hold slack is the earliest arrival less b. For an output pin, setup slack is the
    latest time the data may leave the pin for the top's flops to capture it less
    b + 350 ps, and hold slack is b less the earliest time it may leave. The top's checks
    are read without clock uncertainty, since the partition's own checks hold it.

Flat
    Both levels linked from their final netlists, each level's SPEF (the partitions' by
    instance path) and the top's SDC, as the flat timing of both levels reads them. The figure
    is the worst slack of any path through one of the group's pins.

Flat less sum
    For each pin of each partition, the flat figure less the inside figure of its port and
    the outside figure of that pin, over the pins that have all three. It is 0 where the split
    at the pin accounts for the path exactly. A positive value means the budget split is more
    pessimistic than the flat analysis.

The worst inside and the worst outside figure of a group mostly lie on different pins or in
different partitions, so their sum is no estimate of the group's flat slack. The pin-by-pin
column compares the three figures on the same pin, and shows how far the split itself departs
from flat timing.

Tables
======

.. tables written by scripts/budgets.py

Figures from the layouts and sign-off runs of the release 1.1 run (run 16), in ps.

Budgets of each port group, as the partition's SDC sets them:

========  ====  =========  =====  ===========================  ===========
Group     Pins  Direction  Clock  Given to the top, max / min  Kept inside
========  ====  =========  =====  ===========================  ===========
row_in    168   input      clk    650 / 0                      350
row_read  8     input      clk    650 / 0                      350
row_out   134   output     clk    650 / 0                      350
report    40    output     clk    650 / 0                      350
partial   195   output     clk    650 / 0                      350
merged    196   input      clk    650 / 0                      350
sched     9     input      clk    650 / 0                      350
status    3     output     clk    650 / 0                      350
cfg       19    input      clk    650 / 0                      350
rst_n     1     input      clk    650 / 0                      350
lane_id   2     input      clk    650 / 0                      350
scan_en   1     input      clk    650 / 0                      350
scan_in   8     input      clk    650 / 0                      350
scan_out  8     output     clk    650 / 0                      350
========  ====  =========  =====  ===========================  ===========

Worst slack of each group, setup at SS and hold at FF, and the range of flat less inside and
outside, pin by pin:

========  ============  =============  ==========  ===================  ===========  ============  =========  ==================
Group     Setup inside  Setup outside  Setup flat  Setup flat less sum  Hold inside  Hold outside  Hold flat  Hold flat less sum
========  ============  =============  ==========  ===================  ===========  ============  =========  ==================
row_in    +113.3        +32.8          +174.5      +10.1 to +38.4       +9.6         +26.0         +52.4      +10.0 to +22.2
row_read  +89.0         +434.8         +580.0      +15.4 to +30.7       +15.1        +26.3         +59.4      +12.6 to +15.7
row_out   +106.9        +12.2          +144.4      -18.1 to +9.2        +38.7        +15.3         +56.6      -7.1 to +0.0
report    +62.4         +30.2          +157.3      -6.8 to +14.1        +42.9        +6.5          +61.6      -17.7 to -0.0
partial   +93.5         +25.9          +171.4      -11.2 to +13.1       +38.1        +9.9          +55.1      -17.8 to +2.1
merged    +92.8         +2.3           +163.5      +14.0 to +50.8       +5.5         +23.7         +49.8      +4.4 to +24.1
sched     +133.4        +156.4         +348.8      +15.7 to +33.3       +4.5         +45.4         +72.9      +9.9 to +17.6
status    +85.3         +284.7         +382.4      -7.9 to +12.7        +40.5        +24.0         +65.6      -7.4 to +0.3
cfg       +110.8        +60.1          +196.7      +13.3 to +35.1       +10.8        +43.1         +71.4      +12.5 to +21.8
rst_n     +135.6        +112.5         +270.3      +21.1 to +25.8       +11.3        +99.2         +128.6     +17.8 to +21.6
lane_id   +112.9        none           none        none                 +13.9        none          none       none
scan_en   none          none           none        none                 none         none          none       none
scan_in   +96.7         -49.2          +87.3       -21.2 to +62.0       +6.0         +34.6         +50.5      -6.8 to +13.9
scan_out  +65.3         +113.5         +195.5      -13.8 to +15.1       +50.9        +16.6         +83.4      -11.8 to +1.2
========  ============  =============  ==========  ===================  ===========  ============  =========  ==================

Reference pin of each corner, and its clock arrival late / early in each partition of the flat
design:

======  ==================================================  =============  =============  =============  =============
Corner  Reference pin                                       u_lane0        u_lane1        u_lane2        u_lane3
======  ==================================================  =============  =============  =============  =============
SS      u_row_decoder.u_locator_t4.length[0]$_DFFE_PP_/CLK  460.6 / 388.5  457.0 / 385.4  460.6 / 388.5  467.7 / 394.4
FF      u_row_decoder.u_chien.flag[10]$_DFFE_PP_/CLK        243.4 / 207.6  248.9 / 212.4  243.5 / 207.6  253.1 / 215.9
======  ==================================================  =============  =============  =============  =============

.. end of the tables written by scripts/budgets.py

Findings
========

Every figure of the tables is positive but the outside setup slack of scan_in, and every flat
figure is positive.

The top's side is the tighter one for the wide buses. Of its 650 ps, the merged broadcast
leaves 2.3 ps at SS (u_lane0/merged_data[81]), the row_out bus 12.2 ps (u_lane0/row_out_valid)
and row_in 32.8 ps, while the partition keeps 89 to 136 ps of setup slack on every input group.
The flat slack of these buses is +144 ps or more, so the cycle has margin, most of it in the
partition's share. About 40 ps moved from the partition to the top, 690 ps to the top and 310
ps kept inside, would even out the two sides of these buses.

Inside hold at FF is thin on the broadcast inputs, +4.5 ps on sched_enable and +5.5 ps on
merged_data[130], where the input delay of 0 ps leaves only the partition's own hold buffers.
The flat hold of the same groups is +72.9 and +49.8 ps, because the top's path adds its own
delay in front of the pin.

For the input groups but scan_in the flat slack exceeds inside plus outside by 4 to 51 ps. The
partition's check starts an input at the late arrival of its reference register and captures it
at the early arrival of the capturing flop, and gets no credit for the clock path that the two
share, whereas the flat analysis takes back the pessimism of a common clock path. For the
output groups the partition's check does get that credit, between the launching flop and the
reference register, and the sum falls within 18 ps of the flat slack on either side.

scan_in reads -49.2 ps outside and +87.3 ps flat at SS. The scan chains are timed here in
functional mode, where u_lane0's scan_in comes from the top's scan_in port, whose input delay
of 500 ps leaves the top only 150 ps of the partition's 650 ps, and the scan_in of u_lane1 to
u_lane3 comes from the previous partition's scan_out, so that its arrival includes that
partition's clock-to-output. The same holds for scan_out of u_lane0 to u_lane2. Shift mode
times these paths at the scan clock.

lane_id is tied inside the top and scan_en is held at 0 in functional mode, so neither has a
path outside or flat. The 11 report_record bits that the row flags do not keep, and
partial_valid and partial_group of u_lane1 to u_lane3, have no load at the top and count in
the inside figures only.

The reference register is chosen by at_mean_arrival, which the SDC takes from the sign-off, and
the layout tool reading the same SDC picks another register than the sign-off does. At FF its
reference (u_row_decoder.u_chien.flag[10]) arrives 5.4 ps before the sign-off's
(u_minsum_slice.old_state[567]) at its early arrival, and at SS 2.0 ps before at its late
arrival. The inside figures shift by that much, so the inside hold of sched_enable reads +4.5
ps here and +9.8 ps in the partition's sign-off run. The outside figures count from the same
register, so inside plus outside does not depend on the choice.

The layout tool and the sign-off's timer (OpenSTA) read an output delay with a reference pin
differently. The layout tool takes the reference register's early arrival for a setup check and
its late arrival for a hold check, as for a capturing flop, with credit for the clock path it
shares with the launching flop. OpenSTA takes the late arrival for setup and the early one for
hold, with no such credit. Its output figures are therefore better by about the spread between
the reference register's early and late arrival, which is 43 ps at SS. report_index[5] has
+62.4 ps of setup slack at SS here and +99.6 ps in OpenSTA, and +149.9 ps against +184.4 ps of
hold slack at SS. This is why the partition's sign-off run reads its worst setup slack, +66.5
ps, on an inner path and not on this port. Input delays are read alike by both, and their
figures differ only by the choice of reference register. With OpenSTA's reading the output
groups would sum to more than their flat slack.

1.1 GHz grade
=============

The 1.1 GHz grade keeps the partition's ports and pins and lays out both levels again with clk
at 909 ps. The partition's SDC then sets the top's share of the cycle per group, as the first
table below gives, and the partition keeps the rest of the period. The figures are defined as
above, with each group's own budget in place of 650 ps and the rest of the 909 ps period in
place of 350 ps. They come from the grade's layouts and sign-off runs, and every session reads
the constraints with CLK_PERIOD=909.

.. tables of the g1100 grade written by scripts/budgets.py

Figures from the 1.1 GHz grade's layouts and sign-off runs of the release 1.2 run (run 22), in
ps.

Budgets of each port group, as the partition's SDC sets them:

========  ====  =========  =====  ===========================  ===========
Group     Pins  Direction  Clock  Given to the top, max / min  Kept inside
========  ====  =========  =====  ===========================  ===========
row_in    168   input      clk    630 / 0                      279
row_read  8     input      clk    600 / 0                      309
row_out   134   output     clk    640 / 0                      269
report    40    output     clk    630 / 0                      279
partial   195   output     clk    630 / 0                      279
merged    196   input      clk    630 / 0                      279
sched     9     input      clk    580 / 0                      329
status    3     output     clk    580 / 0                      329
cfg       19    input      clk    600 / 0                      309
rst_n     1     input      clk    580 / 0                      329
lane_id   2     input      clk    580 / 0                      329
scan_en   1     input      clk    580 / 0                      329
scan_in   8     input      clk    600 / 0                      309
scan_out  8     output     clk    580 / 0                      329
========  ====  =========  =====  ===========================  ===========

Worst slack of each group, setup at SS and hold at FF, and the range of flat less inside and
outside, pin by pin:

========  ============  =============  ==========  ===================  ===========  ============  =========  ==================
Group     Setup inside  Setup outside  Setup flat  Setup flat less sum  Hold inside  Hold outside  Hold flat  Hold flat less sum
========  ============  =============  ==========  ===================  ===========  ============  =========  ==================
row_in    +24.4         +22.6          +119.0      +10.4 to +40.0       +11.1        +12.3         +42.9      +11.2 to +24.2
row_read  +90.6         +367.6         +488.4      +17.7 to +29.8       +14.1        +15.3         +44.3      +14.6 to +17.6
row_out   +53.2         +33.2          +102.0      -11.3 to +14.7       +28.1        +23.5         +48.5      -6.5 to +1.2
report    +39.5         +32.4          +108.7      -10.0 to +13.0       +31.8        +31.0         +69.9      -8.2 to +1.1
partial   +54.5         +57.1          +124.5      -11.2 to +14.4       +27.9        +18.4         +46.1      -10.6 to +1.4
merged    +24.4         +30.6          +129.7      +15.9 to +45.7       +10.9        +12.9         +44.2      +8.4 to +29.5
sched     +96.8         +94.1          +243.2      +19.9 to +42.2       +15.6        +28.2         +64.7      +10.1 to +19.4
status    +89.5         +207.5         +320.2      -28.5 to +10.3       +33.7        +29.2         +58.5      -7.4 to -0.7
cfg       +74.6         +40.6          +153.4      +15.9 to +32.5       +15.0        +30.1         +63.5      +14.4 to +26.5
rst_n     +94.7         +142.0         +269.8      +23.6 to +34.9       +19.7        +20.3         +57.4      +17.0 to +18.0
lane_id   +104.6        none           none        none                 +16.3        none          none       none
scan_en   none          none           none        none                 none         none          none       none
scan_in   +71.3         -15.2          +137.5      +29.8 to +55.5       +12.1        +89.0         +116.8     +6.6 to +18.6
scan_out  +61.8         +37.9          +137.5      -11.4 to +11.6       +41.5        +32.5         +73.6      -8.0 to -0.3
========  ============  =============  ==========  ===================  ===========  ============  =========  ==================

Reference pin of each corner, and its clock arrival late / early in each partition of the flat
design:

======  ===================================================  =============  =============  =============  =============
Corner  Reference pin                                        u_lane0        u_lane1        u_lane2        u_lane3
======  ===================================================  =============  =============  =============  =============
SS      cfg_buffer_q$_DFF_P_/CLK                             430.5 / 356.9  432.8 / 358.6  430.1 / 356.5  433.0 / 358.7
FF      u_row_decoder.u_chien.chunk_entry[17]$_DFFE_PP_/CLK  247.2 / 206.1  249.7 / 208.0  246.7 / 205.7  249.8 / 208.1
======  ===================================================  =============  =============  =============  =============

.. end of the tables of the g1100 grade written by scripts/budgets.py

Findings of the grade
---------------------

Every flat figure of the grade is positive. The least flat setup slack is on row_out (+102.0 ps)
and report (+108.7 ps), and the least flat hold on row_in, merged and row_read (+42.9, +44.2 and
+44.3 ps).

Inside, the partition's side is the tight one for row_in and merged, +24.4 ps each at SS with
279 ps kept, then report (+39.5 ps), row_out (+53.2 ps) and partial (+54.5 ps). Inside hold is
thinnest on merged and row_in (+10.9 and +11.1 ps).

Outside, the top's side keeps +22.6 ps on row_in, +30.6 ps on merged, +32.4 ps on report and
+33.2 ps on row_out. Only scan_in is negative, -15.2 ps, on the hops from the previous
partition's scan_out, whose arrival includes that partition's clock-to-output, and it reads
+137.5 ps flat. u_lane0's scan_in now comes from the head flop of each chain, and the port's
input delay of 500 ps ends at that flop, which flat timing shows at +2.5 ps (from scan_in[7]).

The report group is judged by its flat figure, +108.7 ps, since its worst inside and outside
figures lie on different pins and the layout session reads its output delays more harshly than
sign-off does. Pin by pin, flat less inside and outside spans -10.0 to +13.0 ps.

Low-power revision
==================

The low-power revision keeps the partition's ports and pins and release 1.1's clock of 1,000 ps,
and lays out both levels again with its added clock gates and spare cells. The partition's SDC
gives the top 650 ps of every group, as in release 1.1, and the figures are defined as above.
They come from the revision's layouts and sign-off runs.

.. tables of the low-power revision written by scripts/budgets.py

Figures from the low-power revision's layouts and sign-off runs of the release 1.3 run (run
26), in ps.

Budgets of each port group, as the partition's SDC sets them:

========  ====  =========  =====  ===========================  ===========
Group     Pins  Direction  Clock  Given to the top, max / min  Kept inside
========  ====  =========  =====  ===========================  ===========
row_in    168   input      clk    650 / 0                      350
row_read  8     input      clk    650 / 0                      350
row_out   134   output     clk    650 / 0                      350
report    40    output     clk    650 / 0                      350
partial   195   output     clk    650 / 0                      350
merged    196   input      clk    650 / 0                      350
sched     9     input      clk    650 / 0                      350
status    3     output     clk    650 / 0                      350
cfg       19    input      clk    650 / 0                      350
rst_n     1     input      clk    650 / 0                      350
lane_id   2     input      clk    650 / 0                      350
scan_en   1     input      clk    650 / 0                      350
scan_in   8     input      clk    650 / 0                      350
scan_out  8     output     clk    650 / 0                      350
========  ====  =========  =====  ===========================  ===========

Worst slack of each group, setup at SS and hold at FF, and the range of flat less inside and
outside, pin by pin:

========  ============  =============  ==========  ===================  ===========  ============  =========  ==================
Group     Setup inside  Setup outside  Setup flat  Setup flat less sum  Hold inside  Hold outside  Hold flat  Hold flat less sum
========  ============  =============  ==========  ===================  ===========  ============  =========  ==================
row_in    +49.1         +34.2          +157.3      +15.9 to +46.5       +15.7        +20.2         +61.3      +11.5 to +25.0
row_read  +69.6         +440.4         +543.3      +24.5 to +36.0       +24.3        +15.5         +59.8      +13.7 to +18.3
row_out   +103.9        +0.4           +129.9      -9.9 to +19.0        +42.7        +20.8         +67.6      -6.5 to +2.2
report    +74.5         +76.2          +192.5      -3.0 to +18.8        +43.7        +19.2         +76.3      -12.7 to +0.7
partial   +86.4         +59.8          +205.7      -16.2 to +18.6       +31.1        +7.8          +45.1      -6.2 to +1.3
merged    +64.2         -3.9           +147.9      +10.8 to +46.4       +6.3         +17.9         +45.6      +9.1 to +24.2
sched     +76.5         +138.4         +263.1      +16.7 to +40.1       +11.8        +31.8         +62.9      +10.7 to +18.7
status    +105.4        +210.5         +329.4      -4.0 to +14.0        +36.6        +31.7         +65.8      -7.6 to -2.1
cfg       +114.7        +66.0          +213.1      +16.3 to +33.3       +10.2        +39.3         +66.7      +15.1 to +22.1
rst_n     +125.3        +82.8          +230.3      +21.3 to +27.5       +12.7        +79.5         +110.3     +16.0 to +20.8
lane_id   +128.0        none           none        none                 +11.3        none          none       none
scan_en   none          none           none        none                 none         none          none       none
scan_in   +54.2         -50.6          +53.2       -19.8 to +57.8       +7.5         +25.4         +65.9      +1.5 to +13.8
scan_out  +67.6         +80.0          +169.6      -25.6 to +14.0       +47.9        +29.0         +85.4      -10.5 to +2.4
========  ============  =============  ==========  ===================  ===========  ============  =========  ==================

Reference pin of each corner, and its clock arrival late / early in each partition of the flat
design:

======  ====================================================  =============  =============  =============  =============
Corner  Reference pin                                         u_lane0        u_lane1        u_lane2        u_lane3
======  ====================================================  =============  =============  =============  =============
SS      u_row_decoder.u_locator_t3.power_clean$_DFFE_PP_/CLK  442.1 / 370.2  447.3 / 374.6  445.5 / 373.4  447.5 / 374.8
FF      merged_data_q[168]$_DFFE_PP_/CLK                      241.4 / 202.4  250.7 / 210.4  243.7 / 204.4  250.8 / 210.5
======  ====================================================  =============  =============  =============  =============

.. end of the tables of the low-power revision written by scripts/budgets.py

Release 1.4
===========

Release 1.4 keeps the revision's partition, its SDC and its run, and lays the top out again. The
figures are defined as above and come from release 1.4's top run and the revision's partition
run, timed at 1,000 ps.

.. tables of the release 1.4 top written by scripts/budgets.py

Figures from release 1.4's top and the low-power revision's partition, with their sign-off runs
of the release 1.4 run (run 31), in ps.

Budgets of each port group, as the partition's SDC sets them:

========  ====  =========  =====  ===========================  ===========
Group     Pins  Direction  Clock  Given to the top, max / min  Kept inside
========  ====  =========  =====  ===========================  ===========
row_in    168   input      clk    650 / 0                      350
row_read  8     input      clk    650 / 0                      350
row_out   134   output     clk    650 / 0                      350
report    40    output     clk    650 / 0                      350
partial   195   output     clk    650 / 0                      350
merged    196   input      clk    650 / 0                      350
sched     9     input      clk    650 / 0                      350
status    3     output     clk    650 / 0                      350
cfg       19    input      clk    650 / 0                      350
rst_n     1     input      clk    650 / 0                      350
lane_id   2     input      clk    650 / 0                      350
scan_en   1     input      clk    650 / 0                      350
scan_in   8     input      clk    650 / 0                      350
scan_out  8     output     clk    650 / 0                      350
========  ====  =========  =====  ===========================  ===========

Worst slack of each group, setup at SS and hold at FF, and the range of flat less inside and
outside, pin by pin:

========  ============  =============  ==========  ===================  ===========  ============  =========  ==================
Group     Setup inside  Setup outside  Setup flat  Setup flat less sum  Hold inside  Hold outside  Hold flat  Hold flat less sum
========  ============  =============  ==========  ===================  ===========  ============  =========  ==================
row_in    +49.1         +56.9          +160.7      +16.3 to +44.2       +15.7        +18.9         +59.8      +11.5 to +23.4
row_read  +69.6         +426.1         +536.9      +24.9 to +35.7       +24.3        +22.6         +63.1      +13.9 to +17.3
row_out   +103.9        -19.3          +110.7      -10.1 to +20.3       +42.7        +20.4         +62.6      -6.5 to +1.7
report    +74.5         +42.2          +151.2      -11.7 to +16.5       +43.7        +20.7         +77.3      -12.6 to +0.5
partial   +86.4         -19.4          +114.1      -18.4 to +20.5       +31.1        +14.6         +57.1      -6.1 to +3.0
merged    +64.2         -8.6           +154.6      +15.7 to +41.0       +6.3         +23.9         +49.5      +9.6 to +22.9
sched     +76.5         +72.0          +228.4      +15.1 to +42.0       +11.8        +21.7         +52.2      +9.7 to +19.0
status    +105.4        +205.7         +323.6      -1.0 to +13.9        +36.6        +29.7         +63.8      -10.0 to -1.6
cfg       +114.7        +43.2          +190.5      +13.9 to +32.5       +10.2        +29.9         +59.7      +15.0 to +23.4
rst_n     +125.3        +80.7          +227.9      +20.8 to +22.2       +12.7        +79.2         +111.2     +19.2 to +20.5
lane_id   +128.0        none           none        none                 +11.3        none          none       none
scan_en   none          none           none        none                 none         none          none       none
scan_in   +54.2         -37.9          +85.9       +3.8 to +57.6        +7.5         +23.2         +60.7      +3.9 to +12.3
scan_out  +67.6         +73.9          +160.6      -31.5 to +11.8       +47.9        +17.5         +70.8      -10.2 to +2.2
========  ============  =============  ==========  ===================  ===========  ============  =========  ==================

Reference pin of each corner, and its clock arrival late / early in each partition of the flat
design:

======  ====================================================  =============  =============  =============  =============
Corner  Reference pin                                         u_lane0        u_lane1        u_lane2        u_lane3
======  ====================================================  =============  =============  =============  =============
SS      u_row_decoder.u_locator_t3.power_clean$_DFFE_PP_/CLK  440.8 / 369.0  440.1 / 367.7  455.7 / 381.0  451.7 / 377.4
FF      merged_data_q[168]$_DFFE_PP_/CLK                      241.4 / 202.1  246.2 / 206.1  245.1 / 205.2  249.7 / 209.1
======  ====================================================  =============  =============  =============  =============

.. end of the tables of the release 1.4 top written by scripts/budgets.py

Making the tables
=================

``make budgets`` runs six layout sessions, the partition alone, the top with the partition's
views and both levels flat, each at SS and at FF (flow/scripts/budget_timing.tcl), two at a
time with two threads each, and then scripts/budgets.py reads their tables from build/budgets/
and fails when the tables above differ from them. ``make budgets BUDGETS_UPDATE=1`` replaces
the tables of this document instead. The sessions read the final netlists and SPEF files of
the sign-off runs of both levels, the partition's routed views and both levels' functional
SDC, and BUDGETS_RUN names the run that made the layouts. The flat session of a corner reads
the name of the reference register from the partition's session of that corner.

``make grade-budgets`` runs the same sessions on the grade's layouts with CLK_PERIOD=909 and
fails when the grade's tables differ from them, or when the sessions timed clk at another
period. ``make grade-doc-update`` rewrites the grade's tables, between the markers that name the
grade.

``make lp-budgets`` runs them on the revision's layouts, timed at 1,000 ps, and holds the
revision's tables to them in the same way. ``make lp-doc-update`` rewrites those tables, between
the markers that name the revision.

``make r14-budgets`` runs them on release 1.4's top with the revision's partition, and
``make r14-doc-update`` rewrites its tables.
