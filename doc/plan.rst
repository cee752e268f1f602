.. ---------------------------------------------------------------------------
.. plan.rst
.. FDMT subsystem specification and implementation plan
.. ---------------------------------------------------------------------------

==================================
FDMT Subsystem Specification
==================================

1 Design
========

The FDMT subsystem dedisperses eight streams of 64 channels over 65 trial
delays (0 to 64 samples) with a fast dispersion-measure transform. It is
built on IHP SG13G2 at 117.5 MHz as two hardened levels. The tile
(``fdmt_tile``) processes two streams and is placed four times, abutted,
under the top (``fdmt_top``). The top holds the 36 SRAMs, the input and
output ports, the register port and the block control that keeps the four
tiles in step.

Table 1.1 gives the planned size of each level.

============  ======================  ==============  ==============================================
Level         Instances               Planned cells   Memories
============  ======================  ==============  ==============================================
fdmt_tile     4 (u_tile0 to u_tile3)  14,000 each     none
fdmt_top      1                       19,000 own      4 x RM_IHPSG13_2P_512x32_c2_bm_bist,
                                                      32 x RM_IHPSG13_1P_512x64_c2_bm_bist
============  ======================  ==============  ==============================================

The top's planned size was first 13,000 cells of its own. Its first
synthesis gave 18,849, because the collector's 48-word skid buffer and the
32 per-SRAM read registers are flops, and the planned size was corrected to
19,000.

The sizing parameter is ``LANES``, the samples per vector and per block. A
vector holds ``LANES`` 16-bit samples. With the listed memories and word
formats only ``LANES`` = 8 is legal: a vector is then exactly one pair of
64-bit bank words and a corner-turn half is exactly half of the 512x32
macro. Fewer lanes leave a vector that is not a whole number of 64-bit
output words, and more lanes overflow the corner turn. The RTL keeps
``LANES`` as a parameter, and a cell count far from the planned size
corrects the planned size, not the lane count.

The port and register view of both levels is given in the FDMT interface
specification. This document gives the function, the schedule, the memory
map, the clocks and resets, the floorplan and the derivation of the main
sizes and margins.

2 Function
==========

2.1 Transform
-------------

Channel 0 is the highest frequency. Level 0 holds the 64 channels as 8-bit
samples with one trial (d = 0). Level l (1 to 6) holds 64/2^l subbands with
2^l + 1 trials (d = 0 to 2^l). The highest trial index of level l is M(l),
with M(0) = 0 and M(l) = 2^l for l >= 1.

Subband s of level l merges subbands 2s (the high child, which arrives
first) and 2s + 1 (the low child) of level l - 1 with the ratio r of that
pair::

    off(d)    = (d * r + 0x8000) >> 16
    out[d][t] = low[min(off, M(l-1))][t] + high[min(d - off, M(l-1))][t - off]

The ratio r is an unsigned 0.16 fraction with 0x8000 <= r <= 0xC000. Sums are
exact 16-bit unsigned values (at most 64 x 255 = 16,320). At level 1 both
child rows are row 0, so a level 1 merge is low[0][t] + high[0][t - off].

Sample t of block b is sample 8b + i, with i = 0 to 7 the lane. Samples
before the first block after a core reset, or after a history clear
(section 2.3), read as zero.

2.2 Clamped child rows
----------------------

Because r >= 0x8000, off(d) >= d/2 rounded, and d - off never exceeds
M(l-1) for l >= 2. The high child's row is therefore never clamped above
level 1. The low child's row is clamped once off(d) exceeds M(l-1). For a
pair at level l >= 2 with ratio r, the clamp begins at the smallest trial
d_c with::

    (d_c * r + 0x8000) >> 16  >  2^(l-1)

and applies to every d >= d_c. At r = 0x8000 no trial is clamped, since
off(2^l) = 2^(l-1) exactly. Table 2.1 gives the first clamped trial at
r = 0xC000.

Table 2.1 lists the first clamped trial for the largest ratio.

=====  ======  =====================  ========================
Level  M(l)    Largest off (0xC000)   First clamped trial d_c
=====  ======  =====================  ========================
2      4       3                      4
3      8       6                      6
4      16      12                     12
5      32      24                     22
6      64      48                     44
=====  ======  =====================  ========================

Above d_c the low half is summed along a shorter sweep than the offset
implies. This is the price of one line per pair with a fixed trial count
per level, and the reference model reproduces it exactly.

2.3 Ratio table
---------------

Each tile holds a table of 63 ratios, one for each pair of the tree, used by
both of its streams. Entry e of level l, pair s is::

    e = 64 - 2^(7-l) + s        (level 1: 0 to 31, level 2: 32 to 47,
                                 level 3: 48 to 55, level 4: 56 to 59,
                                 level 5: 60 and 61, level 6: 62)

Every entry resets to 0x8000. A written value below 0x8000 or above 0xC000
is clamped to that bound, and the read-back returns the clamped value.

The table is written only while the engine is idle, that is with RUN clear
and every tile drained (STATUS.IDLE set). A ratio write that arrives while
the engine is not idle is not performed and sets the sticky error bit
STATUS.RATIO_ERR. Every block therefore uses one ratio set for all its
levels, including the level 6 merges that run during the next pass.

A performed ratio write also invalidates the stored history, which was
summed with the old ratios. The top then runs a history clear (section 5.3)
before the next block starts, and samples before that block read as zero.
A restart after a ratio change is therefore equal to the first block after
a core reset, and the model treats it so.

3 Tile schedule
===============

3.1 Passes and rotations
------------------------

The schedule is static and does not depend on the data. The tile works in
passes. A block pass processes one block (8 samples) of both streams. A
drain pass only finishes the level 6 merges of the last block.

A pass is a sequence of rotations r = 0, 1, 2, and so on. A rotation is four
cycles. Stream 0 starts its part of rotation r at the rotation's first
cycle, and stream 1 starts the same work two cycles later, on its own bank.
In this document local cycle u of a stream counts from the start of that
stream's part of the rotation. Each stream has three read slots (u = 0, 1
and 2) and one write slot (u = 3) in a rotation. Since the streams are two
cycles apart, the tile starts one merge every two cycles and each stream
makes at most one bank access per cycle.

A block pass has 447 rotations. Rotation r is a level 6 slot when r < 325
and r mod 5 = 0, with slot index k = r / 5 (0 to 64). The other 382
rotations are merge slots j = 0 to 381::

    j = r - r/5 - 1      for r < 325   (integer division)
    j = r - 65           for r >= 325

A drain pass has 325 rotations, and only its level 6 slots are active.

3.2 Merge order
---------------

Merge slot j carries one merge of levels 1 to 5 of the current block, in
the order level ascending, then subband ascending, then trial ascending.
Table 3.1 gives the size of each level.

Table 3.1 lists the merges of one stream-block.

=====  ========  ======  ======  ===============
Level  Subbands  Trials  Merges  First merge slot
=====  ========  ======  ======  ===============
1      32        3       96      0
2      16        5       80      96
3      8         9       72      176
4      4         17      68      248
5      2         33      66      316
6      1         65      65      level 6 slots
=====  ========  ======  ======  ===============

One stream-block takes 447 merges, and a block of both streams 894. At one
merge every two cycles a block pass takes 1,788 cycles.

Within a level all trials of one subband run before the next subband, so
the ratio accumulates by one addition per merge (off(d + 1) needs
acc + r, with acc = d * r + 0x8000). A level l merge reads only level l - 1
rows of the current block or of earlier blocks, and every one of them is
written at least 33 merges before it is read.

3.3 Level 6 and the drain
-------------------------

The level 6 merges of block b run in the level 6 slots of the pass that
follows it. Level 6 slot k carries merge d = k of the pending block. This
spreads the output evenly: each level 6 slot gives four output words per
tile, at most 16 words in 20 cycles for the four tiles. All of them finish
before the next block writes level 5 (merge slot 316, rotation 381), so
level 5 needs no extra table depth.

The tile keeps the count of pending level 6 merges already issued. A level
6 slot with index k issues a merge only when a block is pending and k equals
that count. When no block is ready at the end of a block pass, the top
requests a drain pass, which is the same schedule with only its level 6
slots active. The last block therefore leaves at the same rate and in the
same order as in steady state.

A block that becomes ready during a drain starts at the next rotation
boundary. The drained block's remaining level 6 merges then run in the new
block pass's level 6 slots with the same index, and the slots below the
count stay idle. A slightly slow input never costs a whole drain period.

3.4 Merge pipeline
------------------

Every merge of levels 2 to 6 follows the same local timeline. off, q =
off / 8 and rem = off mod 8 are computed from the ratio before u = 0.

Table 3.2 gives the local timeline of a merge.

==  ==================================================  ============================================
u   Tile ports                                          Tile registers (loaded at the end of u)
==  ==================================================  ============================================
0   A1 read address (issued only when rem /= 0)
1   A2 read address
2   B read address, A1 data on bus A                    holding register <- bus A
3   A2 data on bus A                                    aligned register <- aligner(holding, bus A)
4   B data on bus B                                     operand register <- bus B
5                                                       sum register <- aligned + operand
6                                                       write data register, or output queue (level 6)
7   write address and write data (levels 1 to 5)
==  ==================================================  ============================================

The write of a merge issued in rotation r uses the write slot of rotation
r + 1 when the schedule does not stop. It is timed from the merge, not from
the next rotation, so a hold never moves it.

A1 is the older of the two stored vectors of the delayed operand (block
b - q - 1) and A2 the newer (block b - q). The aligner output lane i is::

    aligned[i] = A2[i - rem]          for i >= rem
    aligned[i] = A1[i - rem + 8]      for i < rem

that is, the upper half of {A2, A1} shifted up by rem lanes. With rem = 0
the output is A2 alone and A1 is not read. The shift select is registered
in copies near the lanes it drives.

Bank reads of both streams share bus A and bus B, and writes share one
write data bus. Stream 0 puts A data on bus A at u = 2 and 3 and stream 1
at its own u = 2 and 3, two cycles later, so bus A is busy every cycle of
steady state, bus B every second cycle and the write bus every second
cycle.

3.5 Level 1 and the corner turn
-------------------------------

Level 1 takes its current-block vectors from the corner-turn reader and only
the high channel's previous block from the bank. Merge (1, s, d) of block b
reads:

* A1: the level 0 store, address s, which holds channel 2s of block b - 1,
  when rem /= 0
* A2: channel 2s of block b, from the pair buffer, at u = 3
* low: channel 2s + 1 of block b, from the pair buffer, at u = 4

Samples from the corner turn are 8 bits wide and are zero-extended to 16-bit
lanes. Each stream has two pair buffers, each holding the high and the low
channel vector of one pair (2 x 64 bits). Pair s uses buffer s mod 2. A
corner-turn read returns four samples of one channel, so a channel vector
is two reads (word 0 holds samples 0 to 3, word 1 samples 4 to 7).

Each stream reads the corner turn in its own local cycles u = 0 and 1 of a
rotation, stream 0 in the first two cycles of the rotation and stream 1 in
the last two. Read data reaches the tile two cycles after its address
(u = 2 and 3). Table 3.3 gives the corner-turn reads of a block pass.

Table 3.3 lists the corner-turn reads of one stream in a block pass.

=================================  =================================  =====================================
Rotation                           Words read (u = 0, u = 1)          Destination
=================================  =================================  =====================================
0 (level 6 slot 0)                 channel 0, words 0 and 1           pair buffer 0, high
merge slot 0                       channel 1, words 0 and 1           pair buffer 0, low
merge slot 3s - 2 (s = 1 to 31)    channel 2s, words 0 and 1          pair buffer s mod 2, high
merge slot 3s - 1 (s = 1 to 31)    channel 2s + 1, words 0 and 1      pair buffer s mod 2, low
level 6 slot k (k = 2 to 33)       channel 2(k - 2), words 0 and 1    level 0 copy register
=================================  =================================  =====================================

The level 0 store keeps only the high channels' previous block. It is
refreshed from the corner turn: level 6 slot k = 2 to 33 of a block pass
reads channel 2(k - 2) of the current block and writes it at u = 7 to
level 0 address k - 2, in the write slot that the level 6 merge leaves free.
Pair s's level 1 merges have then read the older copy (they end by rotation
120, and the copy of pair s is written in rotation 5s + 11). Drain passes
make no corner-turn reads and no copies.

Block n after a core reset uses corner-turn half n mod 2. The corner-turn
address is {half, channel[5:0], stream, word}.

3.6 Hold
--------

Backpressure stops the schedule, not the datapath. The tile samples
``ctl_hold_i`` at each rotation boundary. While it is high, no rotation is
issued and the rotation count does not advance; merges already issued
complete into the bank or into the output queue. Stopping only at the start
of stream 0's part keeps both streams' level 6 merges of a rotation
together, so the output order is that of steady state.

3.7 Output queue and chain
--------------------------

A level 6 result (8 samples) is pushed into the tile's output queue as two
words at u = 6: word 0 holds samples 0 to 3 and word 1 samples 4 to 7,
the earliest in bits 15:0. The chain runs from tile 0 (west) to tile 3
(east) and into the collector. Each tile registers the chain at its west
pins and again at its east pins. A word arriving from the west always
passes, and the tile inserts the head of its queue into an empty slot.

With the four tiles in step, the 16 words of one level 6 slot leave tile 3
within 17 cycles, before the next level 6 slot, in the order given in the
FDMT interface specification. Each queue holds four words, the most that
one level 6 slot puts into it.

4 Bank map
==========

Each stream owns two SRAM pairs, a logical memory of 1,024 vectors of
128 bits. Address bit 9 selects the pair, and within a pair the even SRAM
holds lanes 0 to 3 and the odd SRAM lanes 4 to 7. A row's history is a
circular table of D vectors. The high child (even subband) needs
D = ceil(off_max / 8) + 1 blocks for the next level's largest offset, the
low child (odd subband) only the current block, and level 6 is not stored.

Table 4.1 gives the capacity of one stream.

=============  ==================  ================  ========  ========  =========  =========
Level stored   Rows (high + low)   Next offset max   High D    Vectors   High base  Low base
=============  ==================  ================  ========  ========  =========  =========
0              32 + 0              2                 1         32        0          none
1              48 + 48             3                 2         144       32         128
2              40 + 40             6                 2         120       176        256
3              36 + 36             12                3         144       296        404
4              34 + 34             24                4         170       440        576
5              33 + 33             48                7         264       610        841
Total                                                          874                  of 1,024
=============  ==================  ================  ========  ========  =========  =========

Let M = M(l), D = D(l), and let b be the block whose merge is computed. The
result of merge (l, s, d), l = 1 to 5, is written to::

    s even:  high_base(l) + ((s/2) * (M + 1) + d) * D + (b mod D)
    s odd:   low_base(l)  + ((s-1)/2) * (M + 1) + d

Merge (l, s, d), l = 2 to 6, with M' = M(l - 1) and D' = D(l - 1), reads::

    B:   low_base(l-1)  + s * (M' + 1) + min(off, M')
    A2:  high_base(l-1) + (s * (M' + 1) + min(d - off, M')) * D' + ((b - q) mod D')
    A1:  high_base(l-1) + (s * (M' + 1) + min(d - off, M')) * D' + ((b - q - 1) mod D')

For level 6 merges b is the pending block, not the block of the running
pass. q never exceeds D' - 1 and q + 1 exceeds D' - 1 only when rem = 0, in
which case A1 is not read. The level 0 store holds channel 2s at address s.

Each row of the high store is overwritten by the block D later. A level l
merge of block b reads blocks b - D' + 1 to b, all still present, and the
level 6 merges of block b read level 5 of block b - 6 before block b + 1
writes level 5 (section 3.3). The schedule model in ``model/`` checks every
read against the writes, and every bank, bus and write slot, for all
ratios at their bounds and at random values.

5 Top
=====

5.1 Units
---------

Table 5.1 lists the top's units.

======================  ========================================================================
Unit                    Function
======================  ========================================================================
Input port              32-bit valid/ready input, distribution to the four columns
Corner-turn writer      Four bit-masked writes per input word into its tile's corner turn
Corner-turn buffer      RM_IHPSG13_2P_512x32, two halves of 8 samples x 64 channels x 2 streams
Bank feeder             Eight RM_IHPSG13_1P_512x64, read registers, bank mux, history clear
Block control           Starts blocks and drains in all four tiles, distributes the hold
Collector               End of the output chain, skid buffer, 64-bit valid/ready output
Register port           Request/acknowledge port on cfg_clk, crossing, configuration bus master
======================  ========================================================================

5.2 Input and corner turn
-------------------------

Input words carry four channels of one sample of one stream (channel 4g in
bits 7:0). Word w of a block carries sample n = w / 128, channel group
g = (w / 8) mod 16 and stream w mod 8. Stream 2t + m goes to tile t as its
local stream m. The word becomes four writes into that tile's corner turn,
one for each channel 4g + c (c = 0 to 3), at address
{half, 4g + c, m, n / 4} with the byte lane n mod 4 enabled by the bit mask.
A 32-bit read then returns four samples of one channel, the earliest in
bits 7:0.

Each column writer buffers two words and writes one byte per cycle. A half
is full when all 1,024 words of its block are written, and it is free again
when the block pass that reads it ends. ``in_ready`` is low while the half
being filled is not free, while a column buffer is full, during a core
reset and while a history clear runs or is scheduled.

5.3 Bank feeder and history clear
---------------------------------

Each tile's feeder drives its eight SRAMs from the tile's bank port. Stream
m's pair p is enabled when bank_en_o[m] is high and address bit 9 equals p,
and it writes when bank_we_o[m] is also high. Each SRAM has a read register
that loads one cycle after a read. bank_sel_a_o[m] and bank_sel_b_o[m] mark
a read of stream m for bus A or bus B and travel with the address, and the
feeder delays them and the pair bit by two cycles to drive the bus mux.

After a core reset, and before the first block start after a performed
ratio write, the feeders write zero to every word of all 32 SRAMs. The
clear takes 512 cycles, and no block starts and no input is accepted
during it.

5.4 Block control
-----------------

Block control sends ``ctl_start_i`` to all four tiles in the same cycle
when RUN is set, the next corner-turn half is full, no clear is running or
needed, and the tiles do not show ``ctl_busy_o``. It sends ``ctl_drain_i``
when a block pass is ending, no block can start and level 6 merges are
pending. It registers the collector's hold request and distributes it to
the four tiles in the same cycle.

5.5 Collector
-------------

The collector takes every word of the chain into a skid buffer of 48 words
and presents it at ``out_valid``/``out_data``. The hold request is high
while the buffer holds 12 or more words. At that moment at most 16 words of
one level 6 slot can be in flight, and at most one further level 6 slot
(16 words) can be issued before the registered hold stops the schedule, so
the buffer never holds more than 12 + 16 + 16 = 44 words. A word that finds
the buffer full would be lost. It sets the sticky STATUS.OVERFLOW bit,
which no legal traffic sets.

5.6 Register port
-----------------

The register port is a four-phase request/acknowledge port on
``cfg_clk``. It crosses into the core domain with a request level and an
acknowledge level, both reset to 0. The configuration side begins a
transfer only outside its reset and when its synchronized acknowledge is
low, loads the address,
write data and write flag into holding registers without reset, and then
raises the request. The core side performs the access once it sees the
synchronized request with its acknowledge low, holds the response in a
register without reset, and raises the acknowledge. The configuration side
takes the response only on the synchronized acknowledge and drops the
request. The core drops the acknowledge when it sees the request low.

Ratio table accesses travel on the configuration bus through the four
tiles and return from tile 3 to the top. Top registers are served by the
top directly.

6 Clocks, resets and modes
==========================

6.1 Clocks and modes
--------------------

The core clock ``clk`` is 8.51 ns and the configuration clock ``cfg_clk``
20 ns, asynchronous to it. Only the register port's configuration side runs
on ``cfg_clk``. The modes are ``func`` and ``shift``. In ``shift`` both
clocks run at 40 ns, ``scan_en`` is timed as an input and ``test_mode`` is
1. In ``func``, ``scan_en`` and ``test_mode`` are 0. Uncertainty is 255 ps
for setup and 50 ps for hold in both modes, with 5% OCV.

Every register is a scan flop. The tile's four chains enter on the west and
leave on the east through a lockup latch, so the four tiles form chains 0
to 3 from ``scan_in`` across the top. The latch of tile 3 opens at half the
period, after the budget of the top's ``scan_out`` has run out (4.255 ns
against 8.51 - 3.8 - 0.255 = 4.455 ns less the latch's own delay in func,
20 ns against 19.745 ns in shift). From tile 3's east pins each of these
chains therefore passes through one top flop, so that every ``scan_out`` is
launched by a rising-edge top flop. The four flops nearest the four
``scan_out`` pins are taken and given to the chains in the order of their
pins from south to north. The top's other flops form chains 4 to 7. Every
top chain ends in a port buffer, and no chain ends on a synchronizer's
first stage.

A chain that passes between ``clk`` and ``cfg_clk`` flops does so through a
lockup latch (sg13g2_dllrq_1) whose gate is the launching flop's clock, so
the capturing flop takes the bit half a shift period later and the skew
between the two clock trees cannot break hold. Within every chain that
holds ``cfg_clk`` flops they form one group, so such a chain enters and
leaves ``cfg_clk`` once, through two latches. Which chains hold them
follows from the placement of the register port's flops against the band
cuts, and the place stage logs it (FLW-0022, FLW-0024).

Table 6.1 gives the chains of the top.

=====  ==================================  =====  =======================
Chain  Flops in order                      Flops  Lockup latches
=====  ==================================  =====  =======================
0-3    4 x 826 tile flops, 1 top flop      3,305  4 (one in each tile)
4      top flops                           1,560  none
5      top flops                           1,561  none
6      top flops, one cfg_clk group        1,561  2 (clock changes)
7      top flops, one cfg_clk group        1,561  2 (clock changes)
=====  ==================================  =====  =======================

Clock gates are kit cells (sg13g2_slgcp_1) behind a wrapper, with the test
enable on ``scan_en``.

6.2 Resets
----------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration
domain. Each asserts asynchronously and is released through a two-stage
synchronizer in its own domain, and ``test_mode`` selects the raw port for
scan.

The synchronized core reset drives five release stages, one for the
shared logic (the register port's core side, block control, input port
and collector) and one for each column (its corner-turn writer, corner
turn, bank feeder and tile). A release stage is a flop that the
synchronized reset clears and that loads 1 on the next clk edge, behind
the same ``test_mode`` selection as the synchronizer. Each column's stage
is fixed in the logic channel under its tile's ``rst_n`` pin, at the head
of the column, so that no column's reset net crosses the die, and the
placer puts the shared stage among the shared logic. The synchronizer
reaches the five stages on one net of five loads, and the shared stage's
net spans the logic channel from the input port to the collector. The
tile's ``rst_n`` is its column's release stage.

The release stages assert as soon as the synchronizer does, without a
clock, and all five release on the same edge. The core domain therefore
leaves reset as a whole on the third clk rising edge after ``rst_n``
rises, or on the fourth when the rise falls inside the first stage's
recovery window.

Table 6.2 gives the minimum length of each reset.

===========  ======================  ==================================================================
Reset        Minimum low time        Reason
===========  ======================  ==================================================================
rst_n        4 clk cycles            The asynchronous clear through the synchronizer, a release stage and
                                     its distribution, about 10 ns at slow, with margin
cfg_rst_n    16 cfg_clk cycles       The core's longest register round trip, 17 clk cycles (145 ns)
===========  ======================  ==================================================================

A core reset alone clears the tiles, the block control, the corner-turn
state, the collector and the ratio tables (to 0x8000), drops ``in_ready``
and ``out_valid``, and is followed by a history clear, which begins when
the core leaves reset. Partial input blocks and output words not yet taken
are lost, and the first input word accepted afterwards is word 0 of a
block. A register transfer in flight waits: the
core's acknowledge is low during the reset, so the request stays pending
and the core performs it after the reset ends. If the reset met an access
that the core had already performed but whose acknowledge the configuration
side had not yet seen, the access is performed again after the reset. Every
register write is idempotent, so this is harmless.

A configuration reset alone returns the configuration side to idle with
``reg_ack`` low. A request in flight is performed in full by the core or
not at all, and its response is discarded. The holding registers have no
reset, and their clock gate opens only for a transfer that begins outside
the reset, so they keep the request from the fall of ``cfg_rst_n`` until
the configuration side leaves reset. The synchronized reset reaches the
gate's enable directly, ahead of the cleared request, so the gate also
stays closed on the edge on which the reset falls: on release 1.3's
layout it leads the earliest cleared flop's change there by 0.201 ns at
fast (``make own-reset-order``, run 043). The minimum length lets
the core finish that request and drop its acknowledge before the
configuration side leaves reset, so no stale acknowledge is seen and no
holding register is reloaded while the core still reads it. The core
domain is not disturbed.

Both resets together reset the whole subsystem.

``test_mode`` changes only while both resets are low. A release stage
that a scan pattern left at 0 would otherwise reset its column alone for
one cycle when ``test_mode`` falls.

6.3 Clock trees
---------------

The tile's tree clusters its flops and clock gates in groups of at most 8,
the kit's fanout limit, behind sg13g2_buf_4 leaves, sg13g2_buf_8 branches
and an sg13g2_buf_16 root. Buffers are then added at the root until the
earliest flop is clocked 1.9 ns after the clock pin at the slow corner, so
that every flop lies within the tile's insertion window of 1.8 to 2.4 ns
and the top can plan on it.

The top's clock runs from the ``clk`` port on the west edge into one
trunk of sg13g2_buf_16 along the logic channel. Its first stage stands
50 um from the port, and each further stage stands at the middle of a
column and drives that column's three kinds of tap: one 10 um south of the
tile's clock pin, one for the column's logic channel and a spine in the
column's vertical channel, which drives one tap at each of the column's
pin channels. A tile and the sinks of its own column therefore share the
clock path up to their column's stage, where the derates of both paths
cancel. Each region's tap is split into the clock gates' inputs and the
other sinks. The local trees below the taps and below every clock gate are
built with sg13g2_buf_4 and sg13g2_buf_8 under the kit's fanout limit of
8. The clock net repair then puts a repeater in every clock net whose path
exceeds 600 um, the trunk's segments among them. The configuration clock
has no trunk. Its tree is built from its port, and delay cells above its
root bring its flops to the median core flop for shift mode.

The taps are then matched. Without added delay, the latest region sets
the target for the midpoint of every region's arrivals. A tile's flops lie
1.955 to 2.279 ns after its clock pin, so a tile tap is aimed at the
target less 2.117 ns. Delay cells in front of each tap and each clock gate
bring its midpoint to between 0.07 ns before and 0.11 ns after the target,
since the finest step is one sg13g2_buf_4 (about 0.18 ns). The tree
builder can copy a tap and the clock gates behind it to split their
load, and the copy of the tap hangs on the trunk, so each copied gate is
matched as a tap of its own. Every round of matching is legalized before
it is measured. The window is then the
target widened by half the widest region's own spread and by that error.

Table 6.3 gives the window at the slow corner on one placed top (run 021),
with the tile's clock-tree views, after the stage's legalization and
before timing repair and routing.

=========================================  ================  ========  ===========
Top tree                                   Window (ns)       Skew      Delay cells
=========================================  ================  ========  ===========
Two trunks, a stage every 600 um           4.690 to 5.612    0.922     551
Two trunks, a stage every 1200 um          4.271 to 5.103    0.832     581
Same, matched with legalized rounds        4.248 to 4.920    0.672     505
One trunk, a stage at each column          4.294 to 4.935    0.641     512
=========================================  ================  ========  ===========

Matched on cells that the stage had not yet legalized, the late end moved
by 0.23 to 0.50 ns once they were legalized, the collector's entry flops
being the latest. The one trunk is built. Its window leaves 0.165 ns to
the 5.1 ns target and 0.159 ns to the 0.8 ns skew for timing repair and
routing, which moved each end by about 0.1 ns in run 019, so the skew
target may still be missed after routing. The delay cells of each tap
stand below its column's stage, so the shared part of a tile's and a bank
register's clock paths is only the trunk up to that stage, and most of
both paths still carries the derates. The taps are matched at slow alone,
and the window at fast is not derived. Routed in run 022, the clock
reaches the registers and SRAMs of the top and the tiles from 4.036 to
4.897 ns at slow, so the 5.1 ns target is met and the 0.8 ns skew target
is missed by 0.060 ns, between column 3's corner-turn writer flops and the
collector's entry flops.

The top's ECO stage then closes the tree on the extracted wires of the
routed top, before its timing repair, in three steps:

- Leaves. A leaf of sg13g2_buf_4 or sg13g2_buf_8 whose sinks exceed 0.15 ns
  of slew at slow takes the next size up. Sinks still over 0.15 ns after
  that are grouped by place, each group holding the sinks within 60 um
  (Manhattan) of its westernmost sink, and each group gets an
  sg13g2_buf_8 of its own at its centroid, which the leaf's long wire then
  drives alone. In run 022 these were bank read word flops in the next pin
  channel from their leaf, whose wire crossed an SRAM. In run 025 one such
  buffer served two flops 446 um apart in different pin channels and was
  legalized beside one of them, so the other read 163 ps at typical.
- Fanout. Every clock net with more than 8 loads, the clock net repair's
  repeaters among them, drives its loads through sg13g2_buf_16 of 8 or
  fewer, grouped from west to east.
- Window. The arrival of every top register and SRAM clock pin, and of
  each tile clock pin plus the tile's own insertion (1.946 to 2.278 ns,
  as the tile's insertion check measured it in run 033), is read at slow
  without derates. Every sink earlier than the latest less 0.74 ns is
  delayed by one sg13g2_buf_4 at the input of its leaf, or at the sink
  itself where its leaf also drives a sink that is not early; a tile
  whose earliest flop is early is delayed by one at its clock pin. The
  window is read again, for at most four rounds. The late end is not
  moved, so the window's end stays where the taps' matching left it. The
  stage warns when the pads move it or the window stays over 0.74 ns.

A second round of the stage opens the routed ECO database in a session of
its own and judges its extracted wires: leaves over 0.15 ns at slow take
the next size up again, sinks still over 0.15 ns behind a buf_16 get an
sg13g2_buf_8 of their own, grouped by place as in the first round, and
the bank and tile timing is repaired by sizing alone, which keeps the
routes, before the changed nets are routed again.
Routed in run 025, the clock reaches the registers and SRAMs of the top
and the tiles from 4.168 to 4.905 ns at slow (skew 0.738 ns), and one
clock pin stays over 150 ps at typical (163.11 ps), a read word flop whose
own leaf the legalizer placed in the next pin channel.

The final stage's antenna repair adds diodes and routes after the ECO, so
the top's final stage judges slew and capacitance once more on its own
extracted wires, at slow with 3% more wire capacitance and at fast, where
the SRAMs' input slew limit is 0.38 ns against 0.595 ns at slow. Drivers
over a limit take the next size up. Where no size is left, a weak driver
gets a buf_8 at its output, and a strong one whose far loads are still
over a limit gets a buf_8 beside those loads, since its wire is then the
slow part. Setup is repaired by sizing and hold by buffers, and the
changed nets are routed again and their antennas repaired, for at most
two passes, and a pass also runs for a setup miss alone. The ECO's
second round buffers in the same way. Each pass first reads the window
through the hierarchy on the final wires and pads sinks ahead of it as
the ECO does, and a pass also runs for such a sink alone: the second
round's own leaves and the sizing can move sinks ahead of the window
again (run 034: three read word flops of column 2 at 4.119 ns, behind
their own buf_8, against the ECO's floor of 4.165 ns). Each pass then
pads, at its clock pin, every register whose path from an input misses
setup or leaves it less than 0.05 ns, for up to three rounds and while the
register stays 0.25 ns inside the window's end: sizing cannot mend the
output registers that out_ready loads, whose paths end in an
sg13g2_nand3_1, and the input budget counts from the register nearest the
mean arrival (run 041's sign-off: -0.218 ns; run 042's, after 18 pads: +0.0002 ns). The
stage then straps the abutted nets (section 7) and reports what is still
over a limit.

The port budgets count from the register nearest the mean clock arrival,
which the constraints choose as they are read. The ECO's second round,
the final passes and the strap session therefore read the stage's
extraction before the constraints, as sign-off does, so that both count
from registers of the same arrival. Read before any wire, the choice fell
on a register 0.16 ns earlier than sign-off's in run 030, and the flow
passed an ``out_ready`` path that sign-off failed by 0.059 ns.

Built from a clean checkout in run 028, the clock reaches the
registers and SRAMs of the top and the tiles from 4.168 to 4.907 ns at
slow (skew 0.739 ns), no clock pin is over 150 ps at typical (103.65 ps
at worst), and no pin is over its slew or capacitance limit at any
corner.

7 Floorplan and power
=====================

The tile is about 2.5:1 with the long side south, at 58% utilization. The
aligner, operand registers and bank pins sit along the south edge, stream 0
over the west half and stream 1 over the east half. The corner-turn and
control pins and the clock pin sit in the middle of the south edge. The
sequencer and ratio table lie north of the datapath. The chain and
configuration stages run along one row from the west to the east edge.
Signals use Metal1 to Metal4, and the tile's grid uses Metal5 and TopMetal1
with its pins on TopMetal1.

The top places the four tiles abutted along its north edge, tile 0 at the
west. South of them a logic channel holds the corner-turn read registers,
the input distribution and the block control. Under each tile its
corner-turn macro is flipped so that its pins face north into that channel.
Further south each tile's eight bank SRAMs are stacked in facing pairs with
a pin channel between each pair, and vertical channels on either side of
the SRAMs carry buses A and B, the write data and the addresses north. Metal5 runs
horizontally and Metal2 and Metal4 are blocked over the SRAMs, so every
north-south signal uses these vertical channels. The register port and the
input enter on the west edge and the output leaves on the east edge. The
top's grid uses TopMetal1 and TopMetal2, with Metal5 stripes across the
SRAMs' Metal4 supply pins and a macro grid joining the tiles' TopMetal1
pins.

The four tiles and the two side strips, each one TopMetal1 strap pitch
wide, fix the die's width at 4 x 1215.84 + 2 x 78.24 um inside margins
of 20.16 um. The height is the stack under a tile. Its macros take
2,230.55 um: the tile (480.06 um), the corner turn (219.77 um) and eight
bank SRAMs (8 x 191.34 um). The logic channel is sized from its cells at
30% density, with a floor of 120 um, since the bank buses turn west in it
to reach the tiles' pins. Each pin channel is 140 um, since slot 0's
channel holds the column's bank read mux, which collects the read data
of all four pairs. The SRAMs sit at the west of their column, with the
vertical channel to their east.

Table 7.1 gives the stack under each tile, north to south.

=============================  =========  ===================================
Item                           Height     Reason
=============================  =========  ===================================
Margin                         22.68 um   margin, rounded to whole rows
Tile                           480.06 um  abutted at the core's north edge
Logic channel                  241.69 um  its cells at 30% density
Corner turn                    219.77 um  pins facing north
Back gap                       20.00 um   the two halos
Slot 0 pair and pin channel    522.68 um  channel of 140 um, bank read mux
Back gap                       20.00 um   the two halos
Slot 1 pair and pin channel    522.68 um  channel of 140 um
Back gap                       20.00 um   the two halos
Slot 2 pair and pin channel    522.68 um  channel of 140 um
Back gap                       20.00 um   the two halos
Slot 3 pair and pin channel    522.68 um  channel of 140 um
Halo and margin                32.72 um   the bottom SRAM's keep-out
=============================  =========  ===================================

The stack gives a die of 5060.16 x 3167.64 um (16.03 mm2). A stack with
the SRAMs centred between two vertical channels and the channels sized
from the wires that they carried reached 14.67 mm2 and routed clean, but
its out_ready paths ended the ECO 1.43 ns short in its 180 um logic
channel (run 039), and stacks under 14.0 mm2 left over 20,000 global
routing overflows (run 037, Table 4.1).

Each east pin of a tile touches the west pin of the same bit on its
neighbour (interface specification, Table 5.3), so the 360 nets between
the tiles need no routing. The top's final stage gives each of them a
strap on Metal3 from one pin's centre to the other's, at the layer's
width, which lies inside the two pins' shapes: it adds no metal outside
the pins, and it makes the join a routed wire of the top, so that the
top's extraction gives those nets parasitics. ``make own-abutment``
checks that every net of two tile pins has touching pins and no wire
outside them.

The static IR drop limit of 3% per rail is shared as 1.0% in the tile and
2.0% at the top.

8 Sizes and margins
===================

8.1 Block period
----------------

A stream-block is 447 merges, two streams make 894, and the tile starts one
merge every two cycles, so a block pass is 1,788 cycles. Block control
answers the fall of ``ctl_busy_o`` at the start of a pass's last rotation
within two cycles, so the next pass follows without a gap and the
sustained period is 1,788 cycles, against the target of 1,850. The input
needs 1,024 cycles per block at one word per cycle, so it keeps up.

8.2 Bank interface
------------------

The bank read path spans two registers at the top (the SRAM and its read
register) and the tile's aligner register. Bus data leaves the top's read
register, crosses the bank mux and about a millimeter of wire, and reaches
the tile 5.53 ns after the mean clock arrival. The aligner then has
8.51 - 5.53 - 0.255 = 2.73 ns less its setup time. Addresses and write data
leave the tile by 8.51 - 5.53 = 2.98 ns. From an A1 address leaving the tile
(u = 0) to the merged vector leaving it on the write data (u = 7) takes
seven cycles.

8.3 Table depths
----------------

The largest offset at level l is off(2^l) at r = 0xC000, that is
0.75 x 2^l, rounded half up. The delayed operand spans blocks b - q - 1 and
b - q, so the high child of level l - 1 needs D = ceil(off_max / 8) + 1
blocks. Table 4.1 gives 874 vectors of the 1,024 of each stream.

8.4 Skid buffer
---------------

Section 5.5 derives the 48-word skid buffer and its threshold of 12 words.
With ``out_ready`` always high the buffer holds at most one word.

8.5 Configuration reset
-----------------------

The longest core round trip is a ratio table access: two synchronizer
stages and a capture (3 cycles), the configuration bus through four tiles
and back (about 10 cycles), the acknowledge (1 cycle), and the fall of the
acknowledge after the request falls (3 cycles), 17 cycles or 145 ns. The
minimum ``cfg_rst_n`` of 16 ``cfg_clk`` cycles (320 ns) covers it with
margin.

8.6 Scan edge between tiles
---------------------------

Each chain enters the tile at ``scan_in`` on the west edge and leaves at
``scan_out`` on the east edge through a lockup latch (``sg13g2_dllrq_1``)
that is open while ``clk`` is low. The last flop of the chain takes its bit
at the rising edge, the latch passes it on at the falling edge, and the
first flop of the east neighbour captures it at the next rising edge. A bit
thus crosses an abutted edge in half a shift period, and the east pin never
changes earlier than half a period after the edge that launched it.

The budgets of the edge count from the mean clock arrival at the tile's
registers, like every port budget, with the shift period T = 40 ns and a
clock skew of up to 0.8 ns between neighbouring tiles (the hierarchy skew).
Table 8.1 gives them.

==================  ==========  ==========  ==================================
Budget              Port        Value       Derivation
==================  ==========  ==========  ==================================
Output delay, max   scan_out    18.0 ns     0.45 T, below the latch's T/2
Input delay, max    scan_in     22.0 ns     T - 18.0 ns
Input delay, min    scan_in     19.2 ns     T/2 - 0.8 ns
Output delay, min   scan_out    -19.2 ns    the same instant, seen from the east
==================  ==========  ==========  ==================================

The two maximum delays add up to the period (18.0 + 22.0 = 40 ns), so the
east side of an edge leaves its neighbour exactly the time that the west
side claims. At the slow corner the latch drives ``scan_out`` 20.75 ns after
the mean arrival (run 012). With 0.255 ns of uncertainty the east output
then has 40 - 20.75 - 0.255 - 18.0 = 1.0 ns of slack, which covers a
neighbour whose clock leads by the 0.8 ns skew. The west side needs far
less than its 18 ns after the pin, because its first flop sits at the pin.

For hold, the earliest change at the edge is the falling edge less the
skew, 19.2 ns after the rising edge. The west input takes it as its minimum
delay, and the east output holds the latch to it as a minimum output delay
of -19.2 ns, so both sides of an edge rely on the same instant and the
latch is checked to keep it. The other ports keep half the period in and
out in shift mode.

9 Targets
=========

Table 9.1 lists the targets and where each is judged.

=====================================================  ===========================================  ==========================
Target                                                 Value                                        Judged by
=====================================================  ===========================================  ==========================
Setup and hold, every mode, slow and fast corners      no negative slack                            signoff
Tile clock insertion at slow                           1.8 to 2.4 ns to every flop, 0.5 ns skew     own script
Insertion through the hierarchy                        at most 5.1 ns, 0.8 ns skew                  own script
Hold buffers                                           under 8% of cell area (tile), 10% (top)      own script
Static IR drop                                         tile 1.0%, top 2.0% per rail                 signoff
Top slack from tile models against flat timing         within 3% of the period on every tile port   own script
Throughput                                             at most 1,850 cycles per block               signoff goal
Tile outline                                           about 2.5:1, 58% utilization                 own script
=====================================================  ===========================================  ==========================

10 RTL freeze
=============

The RTL is frozen at commit 76e45de. From then on an RTL change needs a
reason from a report, a review or a failing test, and it is recorded with
that reason in ``runs/``. The last changes before the freeze came from the
first full pass of both levels: a reset on the configuration bus's write
flag (the four-state check found each tile's ``cfg_write_o`` unknown after
reset) and one history-clear copy per bank feeder and per SRAM pair (the
top's clear select fanned out across the die). Coverage of the frozen RTL
is 100% of lines and branches in the tile and 99.8% of lines and 99.4% of
branches in the top.

The tile outline follows from its placed cell area. Placement of the frozen
RTL holds 331,801 um2 of cells (scan flops, ties, port buffers and repair
included, clock tree not yet built), which at 58% needs a core of
572,070 um2. With the core rounded to whole rows and sites at 2.5:1, and
the rails' margin added, the outline of Table 10.1 follows. It is the goal
on die area that the limits take at freeze.

Table 10.1 gives the tile outline at freeze.

=========================  ====================
Figure                     Value
=========================  ====================
Die                        1215.84 x 480.06 um
Die area                   583,676 um2
Core                       1206.24 x 472.50 um
Aspect (die)               2.53 : 1
Utilization at placement   58.2%
=========================  ====================
