=======================
garut-ecc specification
=======================

garut-ecc decodes one 4 KB flash page at a time for an enterprise SSD controller. A page is a
frame of 256 rows of 160 bits. Each row is a shortened binary BCH codeword over GF(2^8) that
corrects 3 errors on its own. The row's syndrome component S7, its stage symbol, is not zero
but carries 8 bits of an outer binary quasi-cyclic LDPC code across the frame. The outer code
is decoded by layered offset min-sum, after which rows whose stage symbol is now known can be
decoded again with 4-error capability. The block is built in ASAP7 at 1.0 GHz, and in a grade at
1.1 GHz with the same function, pins and outline, and sustains one frame per 1,024 core cycles
with four outer iterations and one row in eight decoded twice.

The block is the top garut_ecc with four copies of the hardened partition garut_row_lane
(u_lane0 to u_lane3). Each partition owns 64 rows of a frame. The ports, registers and the
rules seen at them are given in the interface description. This document gives the code, the
arithmetic, the schedule and the physical plan.

Code
====

Field and rows
--------------

The field is GF(2^8) with primitive polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D), and alpha is
the root 0x02. Symbols are in the polynomial basis, bit 0 the constant term.

A row has 160 bits. Bit i is the coefficient of x^i. Bits 32 to 159 are data and bits 0 to 31
are check bits. The syndromes of a row r(x) are S_j = r(alpha^j) for j = 1, 3, 5, 7. A row
written to flash satisfies S1 = S3 = S5 = 0 and S7 = s, its stage symbol. The 32 check bits
are a linear function of the 128 data bits and s, so every (data, s) pair has exactly one row.
The first decoding pass therefore sees a code of designed distance 7 (t = 3), and a row whose
stage symbol is known is a word of the t = 4 code with its S7 shifted by s.

Row to outer code
-----------------

Row r of the frame (0 to 255) belongs to partition p = r mod 4 at local row k = r div 4. Bit b
of its stage symbol is the outer code's variable in block column c = 8p + b at position k.
Partition p thus owns block columns 8p to 8p + 7, and every check has exactly 8 edges in each
partition.

Outer code
----------

The outer code is binary, with 4 block rows (layers) by 32 block columns of circulant
permutation matrices of size 64, 256 checks on 2,048 variables. Check j (0 to 63) of layer l
joins, in every block column c, the variable at position (j + S(l, c)) mod 64. The shift is

    S(l, c) = (l * c) mod 64

This is an array code. A 4-cycle needs (l1 - l2)(c1 - c2) = 0 mod 64 for two different layers
and columns, which has no solution for ``|l1 - l2| <= 3`` and ``|c1 - c2| <= 31``, so the girth is at
least 6. The reference model checks this. Every layer's 64 checks add up to the all-ones row,
so the rank is at most 253. The reference model computes it as 248, so 1,800 of the 2,048
variables are free information positions. The encoder is not part of the block.

First pass, t = 3
-----------------

The row decoder computes S1, S3, S5 and S7 of the 160-bit row and solves the locator in closed
form.

=====================================  ===================================================
Condition                              Locator and outcome
=====================================  ===================================================
S1 = S3 = S5 = 0                        no error, outcome 0
D = S1^3 + S3 is not zero               sigma1 = S1, sigma2 = (S1^2 S3 + S5) / D,
                                        sigma3 = D + S1 sigma2 (2 or 3 errors)
D = 0, S1 not zero, S5 = S1^5           sigma1 = S1, one error
any other case                          failed
=====================================  ===================================================

The locator is Lambda(x) = 1 + sigma1 x + sigma2 x^2 + sigma3 x^3. The Chien search evaluates
Lambda(alpha^-i) for i = 0 to 159, 32 positions a cycle. The row is corrected when the number
of roots equals the degree of Lambda; the error locations are the roots' positions i in
ascending order and the outcome is their count. Otherwise the outcome is failed. The corrected
stage symbol is S7 XOR the sum of alpha^(7 i) over the error locations. A failed row keeps its
raw S7 as its stage symbol and records no locations.

Re-decode, t = 4
----------------

The re-decode uses S1, S3 and S5 of the raw row and S7' = raw S7 XOR the stage symbol decided
by the outer code, which is S7 of the error pattern alone. With S2 = S1^2, S4 = S2^2,
S6 = S3^2 and S8 = S4^2, the Berlekamp-Massey algorithm over S1 to S8 gives the shortest
linear feedback shift register, of length L and connection polynomial Lambda with Lambda_0 = 1.
Because the even syndromes are squares of the odd ones, the binary form of the algorithm, with
four iterations over the odd syndromes, gives the same L and Lambda, and the block uses it. The
row is corrected when L is at most 4 and Lambda has exactly L roots alpha^-i with i in 0 to
159. Its locations (up to 4, ascending) then replace the first-pass ones in the record, and
its stage symbol becomes the decided one. Otherwise the row is marked failed and keeps its
first-pass locations. When L is at most 4 the register is unique, so any correct form of the
algorithm gives the same outcome.

Outer decoder
=============

Arithmetic
----------

============================  ==============================================================
Quantity                      Format
============================  ==============================================================
posterior L                   6-bit two's complement, saturated to -31 .. +31
variable-to-check value Q     6-bit two's complement, -31 .. +31, kept in the scratch region
message magnitude             3 bits, 0 .. 7 (a 4-bit message is sign and magnitude)
check state                   min1 (3 bits), min2 (3 bits), index (5 bits), sign (1 bit)
offset                        2 bits, 0 .. 3, from the frame's configuration
============================  ==============================================================

sat(v) clips v to -31 .. +31. A posterior's hard decision is 1 when L < 0.

Channel values. Each row's first-pass outcome selects a 3-bit magnitude m from the frame's
reliability table (outcome 0, 1, 2, 3 and failed). Each of the row's 8 variables starts at
L = +m when its stage bit is 0 and -m when it is 1.

Message from a check state. For an edge in block column c with stored edge sign e, the check
state (min1, min2, index, sign) gives magnitude (c = index ? min2 : min1), reduced by the
offset and floored at 0, and sign (sign XOR e). In iteration 0 the old message is 0.

Layer l of iteration i, for every variable v of block column c and its check j in layer l:

1. Phase 1. R_old is the message from the layer's stored state and v's stored edge sign
   (0 in iteration 0). Q = sat(L - R_old). The edge sign e is 1 when Q < 0 and the magnitude
   is ``min(|Q|, 7)``. Q goes to the scratch region and e to the edge-sign memory.
2. Fold. Each check folds its edges in ascending block column. It starts at min1 = min2 = 7,
   index = 0, sign = 0. For an edge of magnitude m in column c: if m < min1 then min2 = min1,
   min1 = m, index = c; else if m < min2 then min2 = m. sign ^= e. A partition folds its own 8
   columns and sends (min1, min2, index, sign) with the index as the global column 8p + b.
3. Merge. The top folds the four partial states in partition order 0 to 3, starting from
   partition 0's: if P.min1 < min1 then min2 = min(min1, P.min2), min1 = P.min1,
   index = P.index; else min2 = min(min2, P.min1). sign ^= P.sign. The merged state is stored
   as the layer's check state for the next iteration.
4. Phase 2. R_new is the message from the merged state and e. L = sat(Q + R_new).

The iterations run i = 0 to 3 and layers l = 0 to 3 within each, 16 layers in all.

Final check. After the last layer the block runs a check pass for each layer. It is phase 1
with R_old = 0 and only the sign kept, so the merged sign of each check is the parity of the
hard decisions on its 32 variables. The outer decode succeeded when all 256 parities are 0.
The partitions keep the hard decisions of their 512 variables from the first check pass. Row
k's decided stage symbol has bit b equal to the hard decision of variable (8p + b, k).

Row outcome
-----------

After a successful outer decode, a row is decoded again when its first pass failed or its
decided stage symbol differs from its first-pass stage symbol. When the outer decode fails the
frame is marked failed, no row is decoded again, and every row keeps its first-pass result.
Egress sends each row with its recorded locations flipped, so a row corrected only in the first
pass leaves corrected.

Frame schedule
==============

A frame passes three stages, and two frames can be in flight, one in each row buffer.

Ingest. The AXI4-Stream slave takes 320 beats of 128 bits. Every 5 beats carry 4 rows: stream
bit 128 j + i is bit i of beat j, and row q of a group is stream bits 160 q to 160 q + 159.
Row r goes to partition r mod 4, so each partition gets one row at most every 5 cycles. The
partition decodes each row with t = 3 in a pipeline that accepts one row every 5 cycles, and
writes the raw row with its first-pass record to the frame's row buffer in one full-word
write. The outcome and stage symbols go to the top's row flags over the report bus. The first
posteriors are built in a staging register of LANES rows (stage symbol and outcome, 11 bits a
row). When it is full its 8 posterior words are written in free cycles of the posterior
memory's write port, while a second staging register takes the next rows, so a partition writes
512 / LANES full words a frame. Each staging register has 5 LANES cycles to drain, which is 160
cycles at 32 lanes against 8 writes. The decode always wins the write port, and an assertion
checks that a staging register is never refilled before it is drained.

Outer decode. The 16 layers run in lockstep in all four partitions, commanded by the frame
scheduler. A layer at LANES = 32:

==================================================  ======
Step                                                Cycles
==================================================  ======
phase 1 reads, 512 posteriors over 32 lanes          16
memory read, old message, rotation and fold          5
partial minimums out, 16 checks a beat               4
outer loop, partial register to update stage         6
phase 2 reads, new message and write-back            16 + 4
==================================================  ======

A layer takes about 51 cycles from its first read to its last write, 16 layers about 820. The
four check passes read 16 words each and take about 95 cycles together, and the first of them
also captures the hard decisions. With about 20 cycles of command overhead a frame's outer
decode takes about 935 cycles, within the frame period of 1,024. Measured in the workload run
(see Sizing), the layers take 850 cycles, the check passes 120 and the whole outer decode 969
to 970.

Re-decode and egress. From the first check pass until the re-decode has ended, the scheduler
pauses ingest, which stops at the end of a 5-beat group or after the first cycle that takes no
beat. After the last check pass it waits until ingest has stopped and every partition's
first-pass pipeline is empty, and commands the re-decode. Each partition reads its
64 rows from the frame's row buffer in order, one every other cycle, and starts the row decoder
on each row that needs it while the scan goes on. The decoder's records are written back between
the reads. The scheduler then resumes ingest. The re-decode uses the row path and the row buffer
alone, so it runs while the next frame's outer decode goes on in the slice. The frame is
complete when all four partitions are done: its flags are final, the counters and the interrupt
cause are updated, and egress starts. Egress sends the 256 rows in order, one row of 128 data
bits a beat, with the row's status on m_axis_tuser. The row buffer is free when the last beat
has been accepted. From release 1.1 the top also adds up m_axis_tuser[2:0] over the accepted
beats of each frame and keeps the sum and the largest count of the last frame out in the
register FRAME_FLIPS, beside the counters (interface description, Frame flips). From release 1.4
a beat accepted with the failed bit also sets the interrupt cause ROW_FAILED (interface
description, Interrupt causes).

A scan in which no row near its end is decoded again takes 134 cycles. The decoder works while
the scan goes on, so a row decoded again adds only a few cycles, except where it waits behind
another or comes late in the scan, where it adds up to its decode time of about 18 cycles. In
the workload run, with 8 of its 64 rows decoded again, a partition took 147 to 171 cycles, and
the frame's re-decode, from the command to the last partition's end, 162 to 172.

The frames of the testbench's workload run decode one row in eight again, 8 rows of every
partition and 32 of the frame. Random rows with 4 errors cannot give this load. A row whose
first pass fails keeps its raw S7 as its stage symbol, which is then wrong in general, and 32
such rows give 256 unreliable stage bits against 248 independent checks. With the reset
configuration and 0 to 3 errors on the other rows, the reference model decodes 993 of 1,000
random frames with 6 such rows and 945 of 1,000 with 8. The workload's rows are therefore built
for the load. Each of the 32 has 4 errors whose own S7 is zero and which the first pass does not
correct, so the row fails its first pass but its raw S7 is its true stage symbol, and the other
rows have 0 to 3 errors. The outer code then only has to confirm the stage bits. With magnitude
1 for a failed row and the reset values otherwise (CFG_RELIABILITY 0x1537, offset 1), every
frame of the workload decodes and every row is delivered corrected. The reset configuration
gives a failed row magnitude 0, its variables start at 0, and none of these frames decodes. The
row decoder takes every row it decodes again through the same fixed steps, whether its first
pass failed or the outer code changed its stage symbol, so the built rows load the schedule as
any others would. The testbench's random_load run keeps random frames with 6 rows of 4 errors
under the reset configuration, for the rows whose stage symbol the outer code corrects and the
rows that the first pass miscorrects.

At 32 lanes the outer decoder sets the rate. A frame's re-decode and egress overlap the next
frame's outer decode, and the frame after next is ingested into the freed row buffer meanwhile.
That ingest must end before the next frame's check passes begin, 850 cycles after the hand-off
to the re-decode, or they pause it and the following outer decode waits for it. It ends about
634 cycles plus the re-decode time after the hand-off (1 to the command, 2 from the re-decode's
end to egress, 266 of egress, 4 to the next frame's first beat and about 361 of ingest), so the
re-decode may take up to about 215 cycles, some 45 more than at one row in eight. In the
workload run frames leave 961 to 977 cycles apart (FIGURE frame_cycles 977), which is the outer
decode's 970 cycles give or take the difference between two frames' re-decode times.

Row flags
---------

The row flags are two 256x32 memories at the top, one per row buffer, so a bank is reused every
second frame. Each word holds the row's record with the low 8 bits of its frame number. A
frame's flags stand from the end of its re-decode (the frame is complete) until the first
first-pass report of the next frame to start in its bank. With the hold bit set, ingest does not
start a frame whose bank holds a complete frame that software has not released.

Units
=====

=========  ====================  ==================================================================
Level      Unit                  Content
=========  ====================  ==================================================================
partition  row decoder           syndromes, t = 3 closed-form locator, t = 4 Berlekamp-Massey,
                                 Chien search 32 positions a cycle, corrected stage symbol
partition  row buffer control    ping-pong of two frames, record write, re-decode scan, egress read
partition  reliability table     outcome to channel magnitude, two frame copies
partition  min-sum slice         staging, posterior and edge-sign memories, old-message and
                                 circulant rotators, 64 check accumulators, check state banks
top        ingress               AXI4-Stream slave, 5-beat to 4-row packing, tlast rules
top        merge                 four-way merge, check-state memory, broadcast
top        frame scheduler       two frame slots, lockstep commands, ingest pause for re-decode
top        row flags             per-row records, AXI4-Lite read path
top        egress                AXI4-Stream master, row order, per-row and per-frame status
top        registers             AXI4-Lite slave on reg_clk, configuration, counters, interrupt
top        pass-through          two unreset stages of the 264-bit write-data bus
=========  ====================  ==================================================================

Memories
========

===========  ==================  =====  ==========================================================
Memory       Macro               Count  Content
===========  ==================  =====  ==========================================================
row buffer   fakeram7_64x256     2/p    64 raw rows and their records, one buffer per frame
posterior    fakeregfile_64x64   3/p    LANES x 6 bits a word: two frame regions, a scratch region
edge sign    fakeregfile_64x64   1/p    sign of every edge, 4 layers by 512 / LANES words
check state  fakeregfile_64x64   3      256 checks, 16 checks of 12 bits a word
row flags    fakeram7_256x32     2      one word a row, one memory per row buffer
===========  ==================  =====  ==========================================================

That is 24 macros in the partitions and 5 at the top, 29 in all. Every macro stands behind a
wrapper, and read data is registered at the macro. The fakeregfile has separate read and write
ports with a per-bit write mask, and both its clocks are clk.

Posterior word layout. With W = 512 / LANES words a region, word w holds block column
b = w div (64 / LANES) and positions (w mod (64 / LANES)) LANES + i for lane i, lane i in bits
6 i to 6 i + 5. Region 0 (row buffer 0's frame) is words 0 to W - 1, region 1 is W to 2W - 1
and the scratch region 2W to 3W - 1. At 32 lanes the three macros form one 192-bit word of 64
entries, 48 of them used. At 16 lanes a 96-bit word is half a 192-bit entry, written with the
mask. At 64 lanes six macros form a 384-bit word.

Edge-sign word layout. Word l W + w holds the edge signs of posterior word w in layer l, lane i
in bit i.

Row buffer word. Bits 0 to 159 hold the raw row. The record takes bits 160 to 215:

=========  ====================================================
Bits       Field
=========  ====================================================
167:160    raw S7
175:168    stage symbol after the first pass
178:176    number of recorded locations, 0 to 4
179        failed
180        decoded again
183:181    zero
215:184    locations 0 to 3, 8 bits each, ascending, zero when unused
255:216    zero
=========  ====================================================

Check-state word. Word l 4 + g holds checks 16 g to 16 g + 15 of layer l, check 16 g + n in
bits 12 n to 12 n + 11 as {sign, index, min2, min1} from bit 11 down.

Outer loop
==========

=====  ==============================================  =========
Cycle  Register                                        Level
=====  ==============================================  =========
0      partial-minimum accumulator                     partition
1      partial output port register                    partition
2      merge input register                            top
3      merged-state register (the merge is one cycle)  top
4      broadcast output register                       top
5      merged input port register, read by phase 2     partition
=====  ==============================================  =========

The sixth cycle of the limit is the one spare station for the whole round trip. The merged
state reaches all four partitions in the same cycle. The check-state memory is written from
the merged-state register and read one layer ahead for the old state, so it is outside the
loop.

Clocks, resets and modes
========================

========  =======================================================  ======  =====
Clock     Source                                                   Period  Mode
========  =======================================================  ======  =====
clk       port clk                                                 1.0 ns  func
reg_clk   clock gate on clk, enable straight from port reg_clk_en  2.0 ns  func
scan_clk  port clk                                                 10 ns   shift
========  =======================================================  ======  =====

reg_clk_en is the register clock's phase at the boundary. The controller drives it high in
every other core cycle, and reg_clk rises on the core edge that ends a cycle in which
reg_clk_en is high. The gate's own latch is the only stage on the enable path and has no reset,
so the register clock runs in any reset state as long as reg_clk_en toggles. The gate's test
enable is scan_en, so in shift mode every register runs on the scan clock. reg_clk is a gated
branch of clk's tree and every crossing between the two is synchronous. A one-cycle core event
can fall between two register-clock edges, so counters and interrupt causes are kept on clk and
read as levels, and a register write that starts an action reaches the core as one core-cycle
pulse.

Both resets are active low and synchronous. rst_n resets the core domain (every clk register
of the top and the partitions) and reg_rst_n the register domain (the reg_clk registers). The
pass-through stages have no reset. No port accepts a transfer while the logic behind it is in
reset. Flip-flops have no asynchronous reset, because ASAP7 has no scan flip-flop with one.
What each reset alone does is given in the interface description.

The modes are func (scan_en = 0) and shift (scan_en = 1). Each partition has 8 scan chains. The
top has 8 chains, and chain k runs through chain k of u_lane0, u_lane1, u_lane2 and u_lane3
and then the top's own segment, whose last register drives scan_out[k]. The pass-through stages
and the core reset register are in no chain.

Floorplan
=========

The partitions sit two by two around an east-west spine of top logic and memories. u_lane0 is
north-west, u_lane1 north-east, u_lane2 south-west and u_lane3 south-east, and the south pair
is flipped north-south so that every partition's pin edge faces the spine. The first estimate
of the outline follows from the planned cell count and 52% partition utilization.

==========================  ===========================================================
Item                        First estimate
==========================  ===========================================================
partition cells             26,000 at about 0.12 um2, 3,100 um2
partition macros            2 x 33.25 x 46.8 + 4 x 8.36 x 28 = 4,050 um2
partition outline at 52%    (3,100 + 4,050) / 0.52 = 13,750 um2, about 155 x 89 um
channel between a pair      at most 12 um
spine height                about 50 um, at least 46 for the 42 um fakeram7_256x32
die                         2 x 155 + 12 = 322 um by 2 x 89 + 50 = 228 um, 1.41 : 1
==========================  ===========================================================

The outline is derived again at RTL freeze from the placed partition at 52% utilization.

Partition. The two row buffers stand side by side at the outer edge (66.5 x 46.8 um), with
their pins toward the row decoder. The four 1R1W macros stand in two columns of two beside
them, one column mirrored so that both pin edges face the lanes between them, because four in
one column would need 112 um of height in a partition about 89 um tall. Pins stand on the edge
that faces the spine, grouped by interface, with the partial and merged buses and the clock pin
at the middle of the edge so that all four copies are equally far from the die's centre.

Spine. The merge, the frame scheduler and the pass-through stations sit at the centre. No macro
stands between a pair's loop pins and the merge, because the centre cut carries the partial and
merged buses of both pairs beside the row-in bus of the east pair and
the row-out buses of the west pair, about 1,000 wires against about 1,250 usable M4 and M6
tracks in a clear spine 50 um high (M4 at 48 nm and M6 at 64 nm pitch, about 70% usable). The
check-state macros therefore stand east of the east pair's loop pins, near egress, and the row
flags, registers, reset and clock gate stand at the west end with ingress. The bus plan counts
tracks at every cut and sets the spine's height.

Pass-through. The 264-bit bus needs about 17 um of M7 tracks at 64 nm pitch. Its pins spread
along the north edge around the die's centre line. It runs down on M7 over the north
partitions, is registered twice in the spine and leaves the same way south.

Power and layers
================

Partitions route signals on M1 to M6 and bring their supplies out on M6 straps. The top routes
signals on M1 to M7 and carries the supply mesh on M8 and M9, with M7 straps down to the
partitions' M6. Static IR drop is limited to 3% of the supply per rail, shared out as 0.5%
inside a partition and 2.5% at the top, because the drops add. Macros are counted at 3 mW for a
64x256 or 256x32 memory and 1.5 mW for a 1R1W memory. The budget assumes a bump for each rail
every 50 um over the die, and the top's sources are points along the M9 straps under each bump.

Sizing
======

LANES, in the package garut_pkg, sets the slice width: 16, 32 or 64. The 29 macros and the
floorplan are for 32. With W = 512 / LANES, a layer takes 2W + 21 cycles from its command to
the next and a check pass W + 14, so the outer decode of a frame takes about 1,545, 970 and 682
cycles at 16, 32 and 64 lanes. The re-decode, ingest and egress do not depend on the width.

At 64 lanes the row buffers set the frame period instead. A buffer holds its frame through
ingest, which the other frame's check passes and re-decode pause for about 260 cycles, the outer
decode, the re-decode and egress, about 1,730 cycles at one row in eight. Two frames therefore
take about 1,730 cycles, and they leave alternately about 680 and 1,050 cycles apart. The
longest interval, which is what FIGURE frame_cycles reports, is then above 1,024 although the
mean is about 865.

``make lanes-check`` builds the testbench at each width with a probe of the frame scheduler
bound in, and runs the workload and random_load runs. The figures below come from it, and the
32-lane periods agree with the sign-off bench.

=================================  ============  ===========  ============
Figure                             LANES = 16    LANES = 32   LANES = 64
=================================  ============  ===========  ============
posterior word                     96 bits       192 bits     384 bits
posterior macros a partition       3             3            6
words a region (W)                 32            16           8
macros in all                      29            29           41
layers, cycles                     1,362         850          594
check passes, cycles               184           120          88
outer decode, cycles               1,546         970          682
re-decode, one row in eight        162 to 172    162 to 172   162 to 172
frame period, workload             1,553         977          1,049
frame period, random_load          1,562         986          992
=================================  ============  ===========  ============
