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

Figures from the layouts and sign-off runs of the release run (run 14), in ps.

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
row_in    +72.8         +57.0          +185.5      +8.7 to +41.1        +19.6        +14.7         +54.3      +11.2 to +24.6
row_read  +84.5         +454.5         +576.0      +17.2 to +37.0       +28.1        +13.8         +57.1      +13.3 to +17.8
row_out   +123.9        -8.1           +146.8      -14.0 to +12.3       +28.6        +26.7         +52.4      -7.2 to +1.2
report    +93.5         +23.5          +168.6      -8.4 to +14.9        +25.0        +33.5         +61.4      -8.5 to -0.1
partial   +121.7        +65.9          +207.2      -33.7 to +11.8       +20.3        +24.1         +48.9      -7.9 to +1.2
merged    +95.9         +5.0           +165.4      +18.5 to +52.9       +17.8        +18.3         +52.2      +6.1 to +23.7
sched     +91.3         +111.3         +262.0      +21.4 to +37.8       +20.6        +30.4         +68.5      +11.7 to +20.4
status    +130.9        +288.5         +421.5      -8.1 to +11.0        +27.3        +38.5         +62.5      -7.0 to -0.5
cfg       +90.5         +31.5          +175.6      +16.5 to +36.1       +21.7        +28.4         +68.4      +13.7 to +22.2
rst_n     +82.7         +126.1         +236.4      +26.0 to +27.6       +37.5        +85.9         +141.0     +17.6 to +22.8
lane_id   +98.6         none           none        none                 +30.2        none          none       none
scan_en   none          none           none        none                 none         none          none       none
scan_in   +91.4         -15.1          +133.6      +2.6 to +69.0        +20.8        +22.8         +69.5      +4.8 to +25.8
scan_out  +80.2         +74.5          +173.6      -18.3 to +15.4       +46.3        +24.0         +70.6      -15.4 to +0.8
========  ============  =============  ==========  ===================  ===========  ============  =========  ==================

Reference pin of each corner, and its clock arrival late / early in each partition of the flat
design:

======  =============================================  =============  =============  =============  =============
Corner  Reference pin                                  u_lane0        u_lane1        u_lane2        u_lane3
======  =============================================  =============  =============  =============  =============
SS      u_minsum_slice.accumulator[132]$_DFFE_PP_/CLK  461.8 / 384.8  462.6 / 385.4  456.9 / 381.7  458.6 / 383.1
FF      u_row_buffer.first_buffer$_DFFE_PP_/CLK        259.5 / 218.6  260.5 / 219.5  259.2 / 218.7  260.9 / 220.2
======  =============================================  =============  =============  =============  =============

.. end of the tables written by scripts/budgets.py

Findings
========

Every flat figure is positive. Two figures of the split are not: the top's side of the row_out
budget misses by 8.1 ps at SS, and scan_in's top side by 15.1 ps, both with more than 130 ps of
flat slack.

The top's side is the tighter one for the wide buses. Of its 650 ps, row_out leaves -8.1 ps at
SS, the merged broadcast +5.0 ps, report +23.5 ps and row_in +57.0 ps, while the partition keeps
73 to 131 ps of setup slack on every group. The flat slack of these buses is +146 ps or more, so
the cycle has margin, most of it in the partition's share. About 40 ps moved from the partition
to the top, 690 ps to the top and 310 ps kept inside, would even out the two sides of these
buses and bring row_out's top side above 0.

Inside hold at FF is +17.8 ps or more on every group, the least on the merged broadcast, where
the input delay of 0 ps leaves only the partition's own hold buffers. The flat hold of the same
group is +52.2 ps, because the top's path adds its own delay in front of the pin.

For the input groups but scan_in the flat slack exceeds inside plus outside by 9 to 53 ps. The
partition's check starts an input at the late arrival of its reference register and captures it
at the early arrival of the capturing flop, and gets no credit for the clock path that the two
share, whereas the flat analysis takes back the pessimism of a common clock path. For the
output groups the partition's check does get that credit, between the launching flop and the
reference register, and the sum falls within 34 ps of the flat slack on either side.

scan_in reads -15.1 ps outside and +133.6 ps flat at SS. The scan chains are timed here in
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
the layout tool reading the same SDC can pick another register than the sign-off does. The
inside figures then shift by the difference of the two registers' arrivals, a few ps. The
outside figures count from the same register as the inside ones, so inside plus outside does
not depend on the choice.

The layout tool and the sign-off's timer (OpenSTA) read an output delay with a reference pin
differently. The layout tool takes the reference register's early arrival for a setup check and
its late arrival for a hold check, as for a capturing flop, with credit for the clock path it
shares with the launching flop. OpenSTA takes the late arrival for setup and the early one for
hold, with no such credit. Its output figures are therefore better by about the spread between
the reference register's early and late arrival, 77 ps at SS in the table above. Input delays
are read alike by both, and their figures differ only by the choice of reference register.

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
