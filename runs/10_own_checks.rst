=======================================
The project's own checks on the layouts
=======================================

Runs on the routed partition and the routed top of commit 8ff37f1's flow, before the last
changes to the top's flow. Run 11 (11_final_signoff.rst) repeats these checks on the final
layouts, where the two failures below are gone. The 30 ps bar of the port-register skew below
is a misreading of sign-off's bar, which is 50 ps at 1 GHz; the 55 ps fails that too.

Scan flush (scripts/sim_scan_shift.sh). The script finds each chain's length and polarity in
the netlist and flushes a pattern through all 8 chains, expecting unknown output before the
chain's length and the pattern after it.

======================================  =============================================  ======
Netlist                                 Chains                                         Result
======================================  =============================================  ======
placed and routed partition             8 of 845 flops, inverting (SDFH has QN only)   pass
routed top with the routed partition    8 of 3,993 (613 in the top, 4 x 845)           pass
======================================  =============================================  ======

It failed as it should on a netlist with one flop's SE tied low (65 mismatches) and on one with
an SI rewired (the chain trace stops).

Four-state simulation (scripts/sim_four_state.sh). All twelve bench runs pass on the RTL in the
four-state simulator, with every control output (ready, valid, last, tuser, resp, irq) known in
every cycle from reset. With the reset of m_axis_tlast removed from egress, all twelve fail.

Fixed latencies (scripts/sim_latency.sh). The workload run on the routed netlists follows every
partial beat through its register stations by its data: the merged input port register at
cycle 5 and the new-state bank at cycle 6 in all four partitions (limit 6), over 384 layer beats
and 96 check beats, and the pass-through in exactly 2 cycles. The synthesized netlists and the
RTL give the same figures. A merge with an extra station gives 7 and a three-stage pass-through
gives 3, and both fail.

Targets (scripts/check_targets.py), on the routed top with the partition's final layout:

==============================================  ====================  ======
Target                                          Measured              Result
==============================================  ====================  ======
SLVT share, partition and top                   0.1% and 9.2%         pass
partition utilization at RTL freeze             51.9%                 pass
channels                                        10.752 um each        pass
layers, partition M1 to M6, top M1 to M7        as required           pass
port-register skew, flat                        55 ps against 30      FAIL
insertion delay, top against partitions         +39 ps against 30     FAIL
==============================================  ====================  ======

The last two come from flat timing of both levels (the top's routed netlist and SPEF with the
partition's, read by instance path), where the flat worst setup slack was -35.2 ps and hold
-27.0 ps on the pass-through's input, against +42.9 and +7.4 ps in the top's own sign-off run,
which times the partitions by their Liberty views. The clock tree of the top is to be balanced
against the routed partition's insertion delay; until then the flat figures are the binding
ones and the design is not closed.

Bus plan (scripts/bus_plan.py). The routed top's centre cut carries 1,169 wires, 828 of them on
M4 and M6 against 1,211 usable tracks and 341 on M2, about a fifth more than the plan's estimate
of 1,000. The tables in the bus plan come from that run and are marked as such.
