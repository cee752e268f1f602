.. ---------------------------------------------------------------------------
.. interface.rst
.. Ports, protocols and registers of both levels
.. ---------------------------------------------------------------------------

==================================
FDMT Interface Specification
==================================

1 Top ports
===========

``fdmt_top`` dedisperses eight streams. It takes 32-bit input words from
the channelizer, gives 64-bit output words to candidate search, and is
configured through a register port on its own clock. Every port except the
register port, the clocks and the resets is synchronous to ``clk``.

Table 1.1 lists the top's ports. Budgets count from the mean clock arrival
at the top's registers.

===============  ===  =====  ==========  ===================  ==================================================
Port             Dir  Width  Clock       Budget (func)        Function
===============  ===  =====  ==========  ===================  ==================================================
clk              in   1                                       Core clock, 8.51 ns
cfg_clk          in   1                                       Configuration clock, 20 ns, asynchronous to clk
rst_n            in   1      async                            Core reset, active low
cfg_rst_n        in   1      async                            Configuration reset, active low
in_valid         in   1      clk         4.25 ns              Input word valid
in_ready         out  1      clk         3.8 ns               Input word accepted when high with in_valid
in_data          in   32     clk         4.25 ns              Four 8-bit samples, section 3.1
out_valid        out  1      clk         3.8 ns               Output word valid
out_ready        in   1      clk         4.25 ns              Output word taken when high with out_valid
out_data         out  64     clk         3.8 ns               Four 16-bit sums, section 3.2
reg_req          in   1      cfg_clk     10 ns                Register request level
reg_ack          out  1      cfg_clk     10 ns                Register acknowledge level
reg_write        in   1      cfg_clk     10 ns                1 for a write, 0 for a read
reg_addr         in   16     cfg_clk     10 ns                Register address, section 4
reg_wdata        in   32     cfg_clk     10 ns                Write data
reg_rdata        out  32     cfg_clk     10 ns                Read data, valid while reg_ack is high
scan_en          in   1      clk         0 (case analysis)    Scan shift enable, 0 in functional mode
test_mode        in   1      static                           1 in scan modes: raw resets; changes only in reset
scan_in          in   8      clk         4.25 ns              Chain inputs, table 1.2
scan_out         out  8      clk         3.8 ns               Chain outputs, each from a rising-edge top flop
===============  ===  =====  ==========  ===================  ==================================================

In shift mode both clocks run at 40 ns in phase, and every input and
output except the resets has a budget of 20 ns, half the shift period,
from the mean arrival of its own clock at the top's registers. The setup
check of ``scan_in`` and of the tiles' scan pins is not made in func mode,
where ``scan_en`` is 0 and the scan data pins are not selected.

Table 1.2 gives the scan chains from ``scan_in[k]`` to ``scan_out[k]``. A
chain shifts one bit per rising edge of ``clk`` and ``cfg_clk``, which the
tester drives in phase, and its lockup latches add no cycle.

=====  =====  ============================================================================
Chain  Flops  Path
=====  =====  ============================================================================
0-3    3,305  Tiles 0 to 3 (826 each, through each tile's lockup latch), then one top flop
4      1,560  Top flops
5      1,561  Top flops
6      1,561  Top flops, entering and leaving ``cfg_clk`` through a lockup latch
7      1,561  Top flops, entering and leaving ``cfg_clk`` through a lockup latch
=====  =====  ============================================================================

2 Protocols
===========

2.1 Input and output
--------------------

``in_valid``/``in_ready`` and ``out_valid``/``out_ready`` are valid/ready
handshakes: a word moves in every cycle in which both are high. A source
must hold its word and valid until it moves. ``in_ready`` and ``out_valid``
are low during a core reset, and ``in_ready`` is also low while a history
clear runs or is scheduled.

The output order is fixed by the schedule and does not depend on
backpressure or on the cycle in which the input arrives. Holding
``out_ready`` low for a long time stops the engine and, through the full
corner turn, the input.

2.2 Register port
-----------------

The register port is a four-phase handshake on ``cfg_clk``:

1. The master drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
   raises ``reg_req``. They must stay stable while ``reg_req`` is high.
2. The port performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master drops ``reg_req``.
4. The port drops ``reg_ack``. The master may raise ``reg_req`` again in
   the next cycle.

From ``reg_req`` to ``reg_ack`` an access takes 6 ``cfg_clk`` cycles to a
top register or to an address that is not listed, and 10 to a ratio entry, set by the two synchronizers and the
configuration bus through the four tiles. A request raised while the core is in reset waits until
the core leaves reset and its history clear does not delay it. The
behaviour of a transfer met by a reset is given in the FDMT specification,
section 6.2: a core reset delays it and may perform it twice, and a
configuration reset drops its response.

2.3 Resets
----------

``rst_n`` and ``cfg_rst_n`` assert asynchronously, and each is released
through a two-stage synchronizer on its own clock. Their minimum lengths,
and what a reset of one domain alone does to a transfer, are given in the
FDMT specification, section 6.2. This section gives what the ports show
when a reset ends. Edges are rising edges of the reset's own clock,
counted from the rise of the reset, for a rise that meets the first
synchronizer stage's recovery and removal times. A rise inside that
window may add one edge.

Table 2.1 gives the release of each reset at the ports.

==========  =====  ================================================================================
Reset       Edge   Port behavior
==========  =====  ================================================================================
rst_n       3      The core leaves reset (two synchronizer stages and the release stages).
                   ``in_ready`` and ``out_valid`` stay low.
rst_n       4      The history clear begins. It lasts 512 cycles.
rst_n       517    ``in_ready`` rises, if no ratio write was performed since ``rst_n`` fell. A word
                   offered with ``in_valid`` in the cycle that follows is accepted, and it is word 0
                   of a block. A ratio write performed before this edge schedules one more clear,
                   and ``in_ready`` rises later.
cfg_rst_n   2      The configuration side leaves reset. ``reg_ack`` stays low.
cfg_rst_n   3      The earliest edge on which a transfer begins. A request raised while
                   ``cfg_rst_n`` is low, or in the first ``cfg_clk`` cycle after its rise, is
                   performed as usual, and ``reg_ack`` rises no earlier than edge 6.
==========  =====  ================================================================================

``in_ready`` and ``out_valid`` are low from the fall of ``rst_n`` to
edge 517, and ``out_valid`` then stays low until the first output word.
``reg_ack`` is low while ``cfg_rst_n`` is low, and it does not rise for a
request while the core is in reset. ``test_mode`` changes only while both
``rst_n`` and ``cfg_rst_n`` are low, so scan mode is entered and left with
both resets asserted.

3 Word formats
==============

3.1 Input words
---------------

An input word carries four channels of one sample of one stream, channel
4g + c in bits 8c + 7 to 8c. A block is 1,024 words, in the order of
table 3.1. Blocks follow each other without a marker, and the first word
accepted after a core reset is word 0 of a block.

Table 3.1 gives the input word order within a block.

==================  ==================================================
Word index w        Content
==================  ==================================================
bits 9:7 of w       sample n within the block (0 to 7), outermost
bits 6:3 of w       channel group g (0 to 15), channels 4g to 4g + 3
bits 2:0 of w       stream (0 to 7), innermost
==================  ==================================================

3.2 Output words
----------------

An output word carries four 16-bit samples of one stream and one trial
of level 6, the earliest sample in bits 15:0. Each block gives 1,040 words:
65 trials, 8 streams and two words (word 0 holds samples 0 to 3 of the
block, word 1 samples 4 to 7). The words of block b leave during the pass
that follows block b, in the order of table 3.2, repeated for trials
d = 0 to 64.

Table 3.2 gives the order of the 16 words of one trial.

========  =======  ====  ========  =======  ====
Position  Stream   Word  Position  Stream   Word
========  =======  ====  ========  =======  ====
0         6        0     8         1        0
1         6        1     9         1        1
2         4        0     10        3        0
3         4        1     11        3        1
4         2        0     12        5        0
5         2        1     13        5        1
6         0        0     14        7        0
7         0        1     15        7        1
========  =======  ====  ========  =======  ====

Stream 2t + m is stream m of tile t. The order follows from the chain: all
four tiles push stream 0's words two cycles before stream 1's, a word from
the west passes before a tile inserts its own, and tile 3 is nearest the
collector.

4 Registers
===========

Registers are 32 bits wide and addressed by word. An address that is not
listed reads 0 and ignores writes. Bits that tables 4.1 and 4.2 do not
define read 0 and ignore writes.

Table 4.1 gives the register map.

===================  ===========  ======  ===========  =====================================================
Address              Name         Access  Reset        Content
===================  ===========  ======  ===========  =====================================================
0x0000               ID           RO      0x46444D54   Identification
0x0001               CTRL         RW      0x00000000   Bit 0 RUN: blocks may start
0x0002               STATUS       mixed   0x00000009   Bits in table 4.2
0x0003               BLOCKS       RO      0x00000000   Blocks started since the core reset, wraps
0x1000 + 64t + e     RATIO[t][e]  RW      0x00008000   Ratio entry e (0 to 62) of tile t (0 to 3)
0x1100 + e           RATIO_ALL    RW      0x00008000   Entry e of every tile; reads return tile 0's
===================  ===========  ======  ===========  =====================================================

Table 4.2 gives the STATUS bits.

====  ==========  ======  ========================================================================
Bit   Name        Access  Meaning
====  ==========  ======  ========================================================================
0     IDLE        RO      RUN is clear, no pass is running or requested, no level 6 merge pending
1     RATIO_ERR   W1C     A ratio write arrived while IDLE was clear and was not performed
2     OVERFLOW    W1C     A chain word found the skid buffer full
3     CLEARING    RO      A history clear is running. It reads 0 for one cycle between two chained
                          clears.
4     BUSY        RO      A block or drain pass is running or requested. A block that waits for a
                          history clear is not yet requested.
====  ==========  ======  ========================================================================

A ratio entry holds 16 bits and reads back zero-extended. A written value
below 0x8000 is stored as 0x8000 and one above 0xC000 as 0xC000. The
written value is the whole 32-bit word (0x00018000 is stored as 0xC000).
Entry 63 of each tile (0x103F, 0x107F, 0x10BF, 0x10FF and 0x113F) is not
mapped.

Where requests meet on one resource the outcome is as follows.

* A sticky STATUS bit that is set by an event in the cycle of its W1C
  write stays set.
* A ratio write is judged against IDLE in the cycle in which the core
  performs it. RUN cannot change in that cycle, because the port performs
  one access at a time.
* A performed ratio write starts a history clear at once, or when the
  running clear ends. Writes during a clear are allowed and schedule one
  more clear.
* Clearing RUN during a block lets that block finish. No further block
  starts, and the pending level 6 merges finish in a drain pass.
* Writes to the same entry through RATIO and RATIO_ALL take effect in the
  order in which they are performed.
* Register accesses have no order with respect to input and output words.

5 Tile ports
============

The tile runs entirely on ``clk``. Table 5.1 lists its ports. Budgets count
from the mean clock arrival at the tile's registers.

===================  ===  =====  ===========  ========  ==========================================================
Port                 Dir  Width  Edge         Budget    Function
===================  ===  =====  ===========  ========  ==========================================================
clk                  in   1      south                  Core clock
rst_n                in   1      south        3.8 ns    Synchronized core reset, asynchronous assertion
bank_addr_o          out  20     south        5.53 ns   Vector address, stream m in bits 10m + 9 to 10m
bank_en_o            out  2      south        5.53 ns   Access of stream m in this cycle
bank_we_o            out  2      south        5.53 ns   The access of stream m is a write
bank_sel_a_o         out  2      south        5.53 ns   The read of stream m is for bus A
bank_sel_b_o         out  2      south        5.53 ns   The read of stream m is for bus B
bank_wdata_o         out  128    south        5.53 ns   Write data, lane i in bits 16i + 15 to 16i
bank_rdata_a_i       in   128    south        5.53 ns   Bus A, two cycles after the address
bank_rdata_b_i       in   128    south        5.53 ns   Bus B, two cycles after the address
ct_addr_o            out  9      south        3.8 ns    Corner-turn address {half, channel, stream, word}
ct_en_o              out  1      south        3.8 ns    Corner-turn read
ct_rdata_i           in   32     south        3.8 ns    Corner-turn data, two cycles after the address
ctl_start_i          in   1      south        3.8 ns    Request a block pass (one-cycle pulse)
ctl_drain_i          in   1      south        3.8 ns    Request a drain pass (one-cycle pulse)
ctl_hold_i           in   1      south        3.8 ns    Issue no rotation while high
ctl_busy_o           out  1      south        3.8 ns    A block pass runs and is not in its last rotation
ctl_free_o           out  1      south        3.8 ns    Idle: no pass, request, pending level 6 merge or merge in flight
chain_valid_i        in   1      west         3.0 ns    Output chain from the west neighbour
chain_data_i         in   64     west         3.0 ns
chain_valid_o        out  1      east         3.0 ns    Output chain to the east neighbour
chain_data_o         out  64     east         3.0 ns
cfg_valid_i          in   1      west         3.0 ns    Configuration bus from the west neighbour
cfg_write_i          in   1      west         3.0 ns
cfg_addr_i           in   16     west         3.0 ns
cfg_data_i           in   32     west         3.0 ns
cfg_hit_i            in   1      west         3.0 ns
cfg_valid_o          out  1      east         3.0 ns    Configuration bus to the east neighbour
cfg_write_o          out  1      east         3.0 ns
cfg_addr_o           out  16     east         3.0 ns
cfg_data_o           out  32     east         3.0 ns
cfg_hit_o            out  1      east         3.0 ns
scan_in              in   4      west         shift     Scan chain inputs
scan_out             out  4      east         shift     Scan chain outputs (826 flops each), through a lockup latch
scan_en              in   1      south        shift     Scan shift enable
===================  ===  =====  ===========  ========  ==========================================================

West and east pins of one signal sit at the same offset, so abutted tiles
connect without wires. Chain, configuration and scan ports are registered
at the pin on both sides.

5.1 Bank port
-------------

In each cycle stream m makes at most one access. The top enables stream
m's pair p (address bit 9) with ``bank_en_o[m]``, writes it when
``bank_we_o[m]`` is also high, and otherwise reads it into the pair's read
registers. ``bank_wdata_o`` belongs to the one stream that writes in that
cycle. The even SRAM of a pair holds bits 63:0 (lanes 0 to 3) and the odd
SRAM bits 127:64. A read with ``bank_sel_a_o[m]`` high appears on
``bank_rdata_a_i`` two cycles after the address cycle, and one with
``bank_sel_b_o[m]`` high on ``bank_rdata_b_i``. The static schedule puts at
most one read on each bus in a cycle, and the bus is undefined in cycles
without a read.

5.2 Corner-turn port
--------------------

A read with ``ct_en_o`` high at ``ct_addr_o`` returns on ``ct_rdata_i`` two
cycles later, four samples of one channel with the earliest in bits 7:0.
The address is {half, channel[5:0], stream, word}.

5.3 Control port
----------------

Block control drives ``ctl_start_i``, ``ctl_drain_i`` and ``ctl_hold_i``
of all four tiles in the same cycle. The tile takes a start or drain
request while ``ctl_busy_o`` is low. A request taken during a block pass's
last rotation begins the new pass directly after it. A request taken while
the tile is idle begins at the next rotation boundary. A start taken during
a drain pass ends the drain and begins the block pass at the next rotation
boundary. A start taken after a drain request, before the drain began,
replaces it. While ``ctl_hold_i`` is high at a rotation boundary no rotation
is issued.

5.4 Output chain
----------------

A word is valid in a cycle when ``chain_valid`` is high. A tile passes a
word from the west, registered at both edges, and inserts a word from its
own queue into a cycle that arrives empty. The chain never stops.
``chain_valid_i`` of tile 0 is tied low at the top.

5.5 Configuration bus
---------------------

The configuration bus carries one request at a time, valid for one cycle.
Each tile registers it at its west pins and again at its east pins, so a
request passes a tile in two cycles, and the top takes the result from tile
3's east pins. The top sends only mapped ratio addresses (0x1000 to 0x10FF and
0x1100 to 0x113E, entry 63 excluded) on the bus. A tile serves the request
when it is valid, its address lies in 0x1000 to 0x113F with entry
``cfg_addr[5:0]`` below 63, and either the
broadcast bit ``cfg_addr[8]`` is set or the tile field ``cfg_addr[7:6]`` is
0 with ``cfg_hit_i`` low. A broadcast read is served only by a tile whose
``cfg_hit_i`` is low. A served write updates the entry (clamped) and a
served read replaces ``cfg_data`` with the entry, zero-extended. The tile
sets ``cfg_hit_o`` when it or a tile before it served the request and,
unless the request is a broadcast, passes the tile field on decreased by
one, modulo 4. A tile therefore addresses itself by the number of tiles a
request has passed, and the four tiles are identical.

5.6 Pin order file
------------------

The pin order file ``fdmt_tile_pins.txt`` lists every pin of the routed
tile. It is plain text. A line that begins with ``#`` is a comment, the
first other line holds the column names, and each further line describes
one pin in five columns separated by spaces.

Table 5.2 gives the columns.

======  ========  ============================================================
Column  Name      Content
======  ========  ============================================================
1       edge      ``east``, ``north``, ``south`` or ``west``
2       pin       Port name, with the bit index of a bus (``chain_data_o[5]``)
3       layer     Layer of the pin's first shape
4       x_um      Centre of the pin's first shape, in um from the tile's
                  south-west corner
5       y_um      As x_um, in the north direction
======  ========  ============================================================

Lines are sorted by edge in alphabetical order, and within an edge by the
offset along it: from west to east (x_um) on the south and north edges,
and from south to north (y_um) on the west and east edges. The tile has
no north pins. Signal pins lie on Metal2 along the south edge and on
Metal3 along the west and east edges. ``VDD`` and ``VSS`` are the
TopMetal1 straps across the tile, not edge pins, and they are listed
under ``east`` with the centre of their first shape.

Every east output of the chain, configuration and scan groups has the y_um
and layer of the west input of the same bit. When tile t + 1 abuts the
east edge of tile t, each east pin of tile t touches the west pin of
tile t + 1 given in Table 5.3.

Table 5.3 lists the abutted pin pairs.

======================  ========================  ====
East pin of tile t      West pin of tile t + 1    Bits
======================  ========================  ====
chain_valid_o           chain_valid_i             1
chain_data_o[k]         chain_data_i[k]           64
cfg_valid_o             cfg_valid_i               1
cfg_write_o             cfg_write_i               1
cfg_addr_o[k]           cfg_addr_i[k]             16
cfg_data_o[k]           cfg_data_i[k]             32
cfg_hit_o               cfg_hit_i                 1
scan_out[k]             scan_in[k]                4
======================  ========================  ====

The 120 pairs of one boundary make 360 nets between the four tiles. The
top joins each pair with a strap on the pins' layer that lies inside the
two pins, and routes nothing else to them.
