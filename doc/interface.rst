=========================
garut-ecc interface
=========================

This document gives every port and register of garut_ecc and of its partition garut_row_lane,
and the rules seen at them. Times are in cycles of clk unless a register-clock cycle is named.

Top ports
=========

=====================  =====  ======  =========  =========================================================
Port                   Width  Dir     Clock      Function
=====================  =====  ======  =========  =========================================================
clk                    1      in      clock      core clock, 1.0 GHz
rst_n                  1      in      clk        core reset, active low, synchronous
reg_clk_en             1      in      clk        register clock phase, high in every other core cycle
reg_rst_n              1      in      reg_clk    register domain reset, active low, synchronous
s_axis_tdata           128    in      clk        ingress data, 320 beats a frame
s_axis_tvalid          1      in      clk        ingress valid
s_axis_tready          1      out     clk        ingress ready
s_axis_tlast           1      in      clk        last beat of a frame
s_axil_awaddr          12     in      reg_clk    write address, byte address, bits 1:0 ignored
s_axil_awvalid         1      in      reg_clk
s_axil_awready         1      out     reg_clk
s_axil_wdata           32     in      reg_clk
s_axil_wstrb           4      in      reg_clk    byte enables
s_axil_wvalid          1      in      reg_clk
s_axil_wready          1      out     reg_clk
s_axil_bresp           2      out     reg_clk    always OKAY (0)
s_axil_bvalid          1      out     reg_clk
s_axil_bready          1      in      reg_clk
s_axil_araddr          12     in      reg_clk
s_axil_arvalid         1      in      reg_clk
s_axil_arready         1      out     reg_clk
s_axil_rdata           32     out     reg_clk
s_axil_rresp           2      out     reg_clk    OKAY (0) or SLVERR (2)
s_axil_rvalid          1      out     reg_clk
s_axil_rready          1      in      reg_clk
irq                    1      out     reg_clk    interrupt, level, high while an enabled cause is set
m_axis_tdata           128    out     clk        egress data, one corrected row (row bits 32 to 159) a beat
m_axis_tvalid          1      out     clk
m_axis_tready          1      in      clk
m_axis_tlast           1      out     clk        last row (255) of a frame
m_axis_tuser           8      out     clk        row and frame status, see below
pass_in                264    in      clk        write-data bus of the controller, 256 data and 8 control
pass_out               264    out     clk        pass_in of exactly two cycles earlier
scan_en                1      in      scan_clk   scan shift enable, 0 in functional mode
scan_in                8      in      scan_clk   scan chain inputs
scan_out               8      out     scan_clk   scan chain outputs, 0 in the RTL
=====================  =====  ======  =========  =========================================================

Ingress
-------

A beat is transferred when s_axis_tvalid and s_axis_tready are high at a rising edge of clk.
A frame is 320 beats, and s_axis_tlast must be high on beat 320 only. Beat j carries stream
bits 128 j to 128 j + 127, and row r of the frame is stream bits 160 r to 160 r + 159, row bit
i at stream bit 160 r + i.

s_axis_tready is low in the following cycles.

================================  ====================================================================
Cause                             Cycles with s_axis_tready low
================================  ====================================================================
core reset                        the core's reset cycles (see Resets) and the 8 cycles after them,
                                  so a waiting beat is taken at the ninth clk edge after the one that
                                  ends the last reset cycle
end of a frame, whole or dropped  from the edge that accepts its last beat until its rows have left
                                  the first-pass pipelines, at most 30 + 512 / LANES cycles
                                  (46 at 32 lanes)
no free row buffer                until a row buffer is freed
re-decode pause                   from a frame's first check pass until its re-decode has ended.
                                  Ready falls after a beat that ends a 5-beat group and after any
                                  cycle that takes no beat, at any place in a group. Beats that are
                                  being discarded are still accepted.
hold bit                          while it keeps a frame from starting, see Row flags
================================  ====================================================================

Framing errors. The frame count starts at the first beat after reset or after a tlast.

=======================================  ==============================================================
Case                                     Outcome
=======================================  ==============================================================
tlast on beat n, for n from 1 to 319     the n beats are dropped, the buffer is freed, FRAMES_DROPPED
                                         counts 1 and the cause DROPPED is set
beat 320 without tlast                   the frame is dropped likewise, and every beat up to and
                                         including the next tlast is accepted and discarded
=======================================  ==============================================================

A dropped frame takes no frame number. Rows of a dropped frame that reached a partition are
overwritten by the next frame in the same buffer. After rst_n alone in mid-frame, the rest of
the frame ends with a tlast before beat 320 and is dropped, so the next whole frame decodes
correctly.

Egress
------

A beat is transferred when m_axis_tvalid and m_axis_tready are high. Rows leave in order 0 to
255 with tlast on row 255. m_axis_tvalid is low in every cycle that follows a clk edge at
which rst_n is low. m_axis_tdata and
m_axis_tuser are stable while m_axis_tvalid is high and m_axis_tready is low.

=======  =================================================================================
tuser    Meaning
=======  =================================================================================
2:0      number of locations flipped in this row, 0 to 4
3        row failed: its first pass failed and no re-decode corrected it, or its re-decode failed
4        row was decoded again with t = 4
5        frame failed: the outer decode left a check unsatisfied (same on every row of the frame)
7:6      zero
=======  =================================================================================

Pass-through
------------

pass_out equals pass_in of exactly two clk cycles earlier, in every state of rst_n and
reg_rst_n and in both modes. The two stages have no reset.

Register interface
==================

AXI4-Lite, 32-bit data, 12-bit byte address, clocked by reg_clk. The slave handles one
transaction at a time. A write needs AW and W, in either order or together. When a read and a
write are both pending at a register-clock edge the write goes first. Partial writes apply
s_axil_wstrb. Writes to read-only or unmapped addresses are ignored and answered OKAY, and
reads of unmapped addresses return 0 with OKAY. Bits that a register's row does not name read 0
and ignore writes, and FLAG_RELEASE and COUNTER_CLEAR read 0.

A read below 0x800 that is not taken together with a write is answered at the register edge
after the one that accepts its address. s_axil_rvalid rises at that edge, and s_axil_rdata
holds the value of the core cycle that ends at it. A write is answered at the register edge
after the one that accepts the later of its AW and W, and s_axil_bvalid rises there. A read
below 0x800 whose address is accepted while a write is open, from the edge that takes the
write's first channel to the edge that takes its response, is answered at the register edge
after the one that takes the write's response.

Each domain takes its reset through one register. The register domain is in reset in every
register cycle that follows a reg_clk edge at which reg_rst_n is low, and in the register
cycle after the edge at which it is seen high again. In those cycles every s_axil ready and
valid output is low. An access offered in the first register cycle after that is accepted and
answered normally.

==========  ==================  ======  ===========  ================================================================
Address     Name                Access  Reset        Content
==========  ==================  ======  ===========  ================================================================
0x000       ID                  RO      0x47454343   block identifier
0x004       CAPABILITY          RO      see content  7:0 LANES, 15:8 partitions (4), 23:16 iterations (4)
0x008       CTRL                RW      0            0 hold: ingest waits for released flags
0x00C       STATUS              RO      0            0 ingest held by the hold bit, 1 a frame in flight. Bit 1 is
                                                     set at the second clk edge after the one that accepts a
                                                     frame's first beat, and is cleared at the second clk edge
                                                     after the one that accepts its last beat at egress or the
                                                     beat that drops it, unless another frame is then in flight.
0x010       CFG_RELIABILITY     RW      0x0537       3-bit magnitudes: 2:0 outcome 0, 5:3 outcome 1, 8:6 outcome 2,
                                                     11:9 outcome 3, 14:12 failed (reset: 7, 6, 4, 2, 0)
0x014       CFG_OFFSET          RW      1            1:0 min-sum offset
0x018       LAST_FRAME          RO      0            15:0 number of the last complete frame, 16 valid
0x01C       FLAG_RELEASE        WO      -            write 1 to bit b to release flag bank b
0x020       IRQ_STATUS          RW1C    0            0 DONE, 1 FAILED, 2 DROPPED, 3 ROW_FAILED, see Interrupt causes
0x024       IRQ_ENABLE          RW      0            same bits
0x028       COUNTER_CLEAR       WO      -            write 1 to bit 0 to clear every counter
0x030       FRAMES_DONE         RO      0            complete frames
0x034       FRAMES_FAILED       RO      0            frames whose outer decode failed
0x038       FRAMES_DROPPED      RO      0            frames dropped for framing errors
0x03C       ROWS_CORRECTED      RO      0            rows sent with at least one location flipped and not failed
0x040       ROWS_FAILED         RO      0            rows sent with the failed bit
0x044       FRAME_FLIPS         RO      0            locations flipped in the last frame out, see Frame flips
0x800       ROW_FLAGS           RO      memory       bank = bit 10, row = bits 9:2, 512 words
==========  ==================  ======  ===========  ================================================================

Configuration. CFG_RELIABILITY and CFG_OFFSET are copied into the frame when its first beat is
accepted and travel with it, so a write while frames are in flight affects only later frames.

Counters are 32 bits on clk and wrap. FRAMES_DONE and FRAMES_FAILED count at frame
completion. ROWS_* count at the second clk edge after the one that accepts the row's beat at
egress, and FRAMES_DROPPED counts, and DROPPED is set, at the second clk edge after the one that
accepts the dropping beat. A beat accepted at egress at the clk edge at which rst_n is first
low is neither counted nor sets a cause. A read returns the value of a single core cycle.
FRAMES_DONE counts every complete frame, failed ones included. Frame numbers start at 0 after
rst_n, and LAST_FRAME reads 0 with bit 16 clear until a frame completes.

COUNTER_CLEAR, IRQ_STATUS and FLAG_RELEASE writes reach the core as one core-cycle pulse each,
which acts at the second clk edge after the register edge at which s_axil_bvalid rises for the
write. A counter event in the same cycle as the clear is lost.

Interrupt causes
----------------

IRQ_STATUS holds the interrupt causes and IRQ_ENABLE an enable bit for each. A cause is set by
its event in the core and stays set until a write of 1 to its bit clears it. irq is high while
a cause and its enable bit are both set. ROW_FAILED (bit 3) was added in release 1.4. In
release 1.3 bit 3 of both registers reads 0 and ignores writes.

===  ==========  ==============================================================================
Bit  Cause       Set
===  ==========  ==============================================================================
0    DONE        when a frame completes (LAST_FRAME shows it)
1    FAILED      when a frame completes whose outer decode failed
2    DROPPED     when a frame is dropped for a framing error
3    ROW_FAILED  at the edge at which ROWS_FAILED counts a beat accepted with m_axis_tuser[3] set
===  ==========  ==============================================================================

A frame whose outer decode succeeds can still send failed rows, which FAILED does not report,
so ROW_FAILED lets software start a read retry of the page without polling ROWS_FAILED. A
cause set at the edge at which an IRQ_STATUS write clears it stays set. irq changes
only at register edges, and after each edge it shows whether a cause and its enable bit were
both set in the core cycle that ended there.

Frame flips
-----------

FRAME_FLIPS was added in release 1.1. It describes the last frame whose row 255 was accepted at
egress, from m_axis_tuser[2:0] of that frame's 256 beats.

=======  ====================================================================
Bits     Field
=======  ====================================================================
10:0     sum of m_axis_tuser[2:0] over the frame's 256 beats, 0 to 1,024
11       zero
14:12    largest m_axis_tuser[2:0] among those beats
15       zero
16       valid, set when the first frame after rst_n has left egress
31:17    zero
=======  ====================================================================

The register is kept on clk. It changes at the clk edge at which the beat with m_axis_tlast is
accepted, and the new value includes that beat. It then holds until the last beat of the next
frame is accepted, however long egress is held by m_axis_tready. A read returns the value of a
single core cycle, as for the counters. When that cycle is the one in which the last beat is
transferred, the read returns the previous frame's value.

Every frame that leaves egress is counted, including a frame whose rows or whose outer decode
failed. A frame dropped for a framing error never reaches egress and leaves the register as it
was. rst_n clears the register and the partial sum of a frame in egress, so after a core reset
in mid-egress FRAME_FLIPS reads 0 and the next frame to leave counts only its own beats.
reg_rst_n and COUNTER_CLEAR leave it unchanged.

Row flags
---------

=======  =========================================================================================
Bits     Field
=======  =========================================================================================
7:0      stage symbol, the decided one after a re-decode that corrects the row, else the first pass's
15:8     raw S7
18:16    number of recorded locations
19       failed
20       decoded again
21       frame failed
23:22    zero
31:24    frame number, low 8 bits
=======  =========================================================================================

Bank b holds the frames whose number is b modulo 2. A frame's flags are valid from its
completion (LAST_FRAME shows it and the DONE cause is set) until the first first-pass report of
the next frame to start in its bank, even one that is then dropped. Software checks the frame
number in each word. With CTRL.hold set, a new frame does not start its ingest while its bank
holds a complete frame that has not been released through FLAG_RELEASE; s_axis_tready stays low
and STATUS bit 0 is set. A FLAG_RELEASE write acts on the complete frame that its bank holds
when the write reaches the core. It has no effect on a frame that completes later. The start of
a frame in a bank, even one that is then dropped, also ends the bank's wait for a release.

A flag read is served by the core, which gives the partitions' reports priority on the bank.
s_axil_rvalid rises 4 register-clock cycles after the edge that accepts the address when no
report waits for the bank, and at most 6 under the heaviest report traffic, since each
partition reports at most once every 5 core cycles and the bank is then never busy for more
than 4 core cycles in a row. For a read taken together with a write, these count from the edge
that takes the write's response. Reports of the four partitions that wait for the bank in the
same cycles are written in an order that is not specified. A frame that never completes, such
as one lost to a core reset, leaves in its bank whichever of its reports were written before,
and those words carry no defined result.

Resets
======

=========================  ========================================================================
Event                      Outcome
=========================  ========================================================================
rst_n low alone            every core register is reset: frames in flight are lost, both row
                           buffers and flag banks are free (their contents stay, the flag words'
                           frame-failed bit included), counters, FRAME_FLIPS and interrupt causes
                           are 0, s_axis_tready and m_axis_tvalid are low. The register domain
                           keeps its configuration and enables. A flag read whose address is
                           accepted no later than the clk edge that ends the core's last reset
                           cycle, and that is not answered by the edge that ends its first, is
                           answered SLVERR with data 0. For a read taken together with a write,
                           the edge that takes the write's response counts as its acceptance.
                           Every other flag read is answered normally.
reg_rst_n low alone        every register-domain register is reset: CTRL, configuration and
                           IRQ_ENABLE return to their reset values and irq is low in the
                           register domain's reset cycles. A pending
                           transaction is dropped without a response, and a flag read that the
                           core was serving is cancelled. A write whose response is due at the
                           reg_clk edge at which reg_rst_n is first low is carried out, though
                           its response is not seen. Frames in flight continue.
both                       both of the above. reg_clk runs during both, since reg_clk_en has no
                           reset on its path.
=========================  ========================================================================

The core is in reset in every cycle that follows a clk edge at which rst_n is low and in the
cycle after the edge h at which rst_n is seen high again, and after rst_n low at one edge alone
also in the cycle after that. Its last reset cycle thus ends at h + 1, or at h + 2 after a
single low edge. The top holds its reset for two cycles at least, because the partitions take
the reset through one more register and must be in reset at the top's last reset edge. No port
accepts a transfer while the logic behind it is in reset, because every accepting output
(s_axis_tready and the s_axil readies) is the AND of its register and the domain's registered
reset. The pass-through ignores both resets.

Partition ports
===============

Every port of garut_row_lane except clk and the scan ports is registered inside the partition:
inputs go straight to a flip-flop and outputs come straight from one. All are on clk.

====================  =====  ===  ============================================================
Port                  Width  Dir  Function
====================  =====  ===  ============================================================
clk                   1      in   core clock
rst_n                 1      in   core reset, registered once inside
lane_id               2      in   partition number p, tied at the top
row_in_valid          1      in   a raw row for first-pass decoding
row_in_data           160    in   raw row
row_in_index          6      in   local row k
row_in_buffer         1      in   row buffer (frame slot)
row_read_valid        1      in   egress read request
row_read_index        6      in   local row
row_read_buffer       1      in   row buffer
row_out_valid         1      out  answer to a read, a fixed number of cycles later
row_out_data          128    out  corrected row, row bits 32 to 159
row_out_status        5      out  2:0 locations flipped, 3 failed, 4 decoded again
report_valid          1      out  a row's record for the row flags
report_index          6      out  local row
report_buffer         1      out  row buffer
report_record         32     out  flag word bits 20:0 of the row (frame bits added at the top)
partial_valid         1      out  a beat of partial minimums
partial_group         2      out  checks 16 g to 16 g + 15 of the layer
partial_data          192    out  16 checks of 12 bits, as in the check-state word
merged_valid          1      in   a beat of check state
merged_group          2      in   checks 16 g to 16 g + 15
merged_old            1      in   1: stored state of the next layer, 0: merged state of this one
merged_data           192    in   16 checks of 12 bits
sched_valid           1      in   a command
sched_command         3      in   see below
sched_buffer          1      in   frame slot of the command
sched_layer           2      in   layer
sched_first           1      in   LAYER: iteration 0 (old message 0)
sched_enable          1      in   REDECODE: 1 when the outer decode succeeded
status_done           1      out  one-cycle pulse when a LAYER or CHECK command ends
status_redecode_done  1      out  one-cycle pulse when a REDECODE command ends
status_row_idle       1      out  no row in the first-pass pipeline and both staging registers
                                  drained
cfg_valid             1      in   configuration of a frame
cfg_buffer            1      in   frame slot
cfg_reliability       15     in   as CFG_RELIABILITY
cfg_offset            2      in   as CFG_OFFSET
scan_en               1      in   scan shift enable
scan_in               8      in   chain inputs
scan_out              8      out  chain outputs, 0 in the RTL
====================  =====  ===  ============================================================

Commands
--------

=======  ========  ====================================================================
Code     Name      Action
=======  ========  ====================================================================
0        START     start ingest of a frame into sched_buffer: empty both staging registers
1        LAYER     run one layer (phase 1, partial out, wait for 4 merged beats,
                   phase 2) on the posterior region of sched_buffer
2        CHECK     check pass of sched_layer, partials only; the pass of layer 0
                   also captures the hard decisions
3        REDECODE  scan the 64 rows of sched_buffer and decode again where needed; with
                   sched_enable = 0 nothing is changed
=======  ========  ====================================================================

The slice and the row path take their commands independently, so the re-decode of one frame
runs while the next frame's outer decode goes on. The top sends a LAYER or CHECK only after
status_done of the previous one, and a REDECODE only after status_redecode_done of the previous
one. It sends START only while no row of another frame is in the first-pass pipeline, and
cfg_valid for a buffer precedes its START. At most one command is sent a cycle.

Merged beats with merged_old = 1 give the stored state of the layer that the next LAYER command
runs. The top sends them before that command in iterations 1 to 3. With merged_old = 0 they
are the new state of the running layer.

A partition sends the four partial beats of a LAYER or CHECK in group order, in four
consecutive cycles, at a fixed latency from the command, so all four partitions send in the same
cycle. The top merges them in one cycle and sends the merged beats back to all four at once.

Flow control. row_in has no ready: the top sends a row to a partition at most once every 5
cycles. row_read is answered at a fixed latency. report has no ready: the top takes one report
a cycle from each partition.
