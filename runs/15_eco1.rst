=========================
ECO 1: FRAME_FLIPS (1.1)
=========================

Release 1.1 adds one read-only register, FRAME_FLIPS at 0x044, to the routed top of release
1.0 by a functional ECO. The RTL and bench of release 1.0 stay as they are. The change stands in
eco/ as patches (frame_flips.patch for the RTL, bench.patch for the bench), which
``make eco-sources`` applies to a copy under build/garut_ecc_eco1/src. The patched RTL is
synthesized with the release's synthesis script for the netlist that equivalence compares with.
The partition, its views and its GDS are release 1.0's.

The ECO is one layout session on the top's routed database (flow/scripts/eco1_cells.tcl, make
eco-layout), in plain OpenROAD commands that find every object by query. Its configuration is
signoff/garut_ecc_eco1.toml (garut_ecc-eco1), which includes the locked limits of garut_ecc and
adds a [frozen] table on release 1.0's final DEF (ports, pins, pin order, outline, placement)
and the goals cells_moved 0, cells_removed 0, cells_added at most 400.

What was added
==============

The new logic and the read entry were synthesized on their own (eco/frame_flips_cells.sv, the
patched module garut_frame_flips beside the entry of word 0x011, make eco-cells, without clock
gates): 149 cells, 29 of them registers. The session then:

- joins the patch to the released netlist at 38 released nets: the stream outputs before their
  port buffers (m_axis_tvalid, tlast, tuser[2:0]), m_axis_tready behind its input buffer, the
  core reset from the nearest net of its buffer tree, the ten read-address registers and six
  handshake registers of the register interface (their QN outputs), and the inputs of the 15
  read-data registers that the new word drives. Each released net feeds the new pins through a
  buffer of its own beside its driver (38 tap buffers), so a released path sees one short stub;
- takes the read-data registers' inputs behind an AO21 each, whose new term is the register read
  of word 0x011 itself;
- swaps the 29 registers for scan flops, hangs them on the ten leaves of clk nearest to them
  whose registers the tree clocks within 15 ps of the mean arrival (at most four new loads a
  leaf), and stitches them into one chain of the top's own segment between
  u_row_flags.read_pending and u_row_flags.read_sent, in nearest-neighbour order;
- places every new cell at the mean place of the pins that its nets join, solved by repeated
  averaging, with the fill and decap cells taken out, and legalizes them with every released cell
  held (largest step to a legal site 7.55 um);
- repairs the new logic alone, with every released cell and net held but the two scan nets that
  the chain joins, at a hold margin of 20 ps: 13 hold delay cells, 12 buffers, and 6 gates that
  take the place of 8 of the patch's, so 141 of its 149 cells remain;
- routes: the global router keeps the routes of every net it is not told about, the touched
  nets lose their wires, and the detailed router lays them and the new nets again; the fill goes
  back in.

The session takes 20 s on 8 threads and gives the same DEF at every run (sha256 501385ee...).
The new cells lie along the north rows of the spine, between the register interface in the
west and egress, where the pull of their released pins put them (doc/images/garut_ecc_eco1.png,
``make image-eco``).

Nets rerouted
=============

``make eco-nets`` compares the routing of the release's final DEF with the ECO's, net by net,
and counts what sign-off's frozen check counts:

==========================================  =====  ===================================================
Nets                                        Count  Why
==========================================  =====  ===================================================
new                                         212    the patch's nets, the taps' outputs and the repair's
released, pins changed                      50     10 read-address and 6 handshake QN nets, 15 read-data
                                                   inputs, 10 clock leaves, 5 stream nets, tready, the
                                                   core reset's net, the scan net into the chain and
                                                   its scan_en net
released, pins unchanged                    111    neighbours that the detailed router ripped up and
                                                   laid again to make room
in all                                      373    sign-off: nets_rerouted 373
==========================================  =====  ===================================================

No released net is gone (``make eco-nets`` fails otherwise, seen with its inputs swapped).

Three failures on the way
=========================

- The first read entry OR-ed FRAME_FLIPS into the read-data inputs wherever the read address
  was 0x011 and no row-flag read waited. Sign-off's equivalence failed on the 15 read-data
  registers: it compares a gated register's input also in states where its clock gate is shut,
  and there the resynthesized netlist's input differs. The term is now the register read of
  word 0x011 itself (the read address, read_held, and address_held, data_held, bvalid, rvalid
  and flag_wait low), so the inputs change in no other state, and equivalence passes.
- The new registers were named with plain bit brackets, which the released database writes
  escaped. Sign-off read 76 nets around them as partly extracted. They are now named as the
  database writes them.
- With the released nets joined directly, the tready path to the egress clock gate lost 20 ps
  (+62.9 ps against +83.1 ps) to the wire to the new logic. The taps brought it back to
  +81.6 ps.

Before and after
================

Figures of the top's sign-off runs with ``--record``, release 1.0's top (garut_ecc) against the
ECO (garut_ecc-eco1), on the same partition run and GDS:

==================================  ===============  ===============
Figure                              Release 1.0      ECO 1
==================================  ===============  ===============
Setup, func, SS                     +83.1 ps         +81.6 ps
Hold, func, SS                      +33.7 ps         +33.7 ps
Setup, func, FF                     +259.6 ps        +245.6 ps
Hold, func, FF                      +10.3 ps         +10.5 ps
Setup, shift, SS                    +5,502.6 ps      +5,510.0 ps
Hold, shift, FF                     +10.3 ps         +10.5 ps
Port-register skew                  20.5 ps          20.7 ps
Clock slew, worst                   29.9 ps          38.9 ps
Wire length                         496,131 um       500,420 um
Cells added, removed, resized       -                210 (141 + 38 + 31), 0, 0
Cells moved                         -                0
Nets rerouted                       -                373
==================================  ===============  ===============

What failed or went unchecked
=============================

- The ECO's layout session times the new logic with placement parasitics for its repair;
  the routed result is judged by sign-off's extraction.
- The 111 neighbours that the detailed router laid again are released nets whose timing moved
  by a few picoseconds; sign-off times all of them.
