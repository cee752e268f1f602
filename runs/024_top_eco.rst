.. ---------------------------------------------------------------------------
.. 024_top_eco.rst
.. Clock and electrical closure in the top's ECO
.. ---------------------------------------------------------------------------

======================================================
Run 024: Clock and Electrical Closure in the Top's ECO
======================================================

1 Causes
========

Run 022 left the top with four classes open and run 023's trial of driver
buffers with three of them. The causes were read from sign-off's reports
and from the databases of runs 022 and 023.

- Clock-pin slew. The 23 clock pins over 150 ps at typical (199.28 ps in
  run 023, 243 ps at slow) sat behind six leaves of ``sg13g2_buf_16``
  that the ECO had already sized up. Each leaf's bank read word flops lie
  in the next pin channel, and the wire to them crosses an SRAM: 955 um of
  Metal3 to Metal5 for a span of 450 um.
- Fanout. ``wire39327``, a repeater that the clock net repair had put on
  a long net, drove 16 leaf buffers. The tree's own fanout split looks
  only at the builder's ``clknet_`` nets.
- Hierarchy skew (0.860 ns). 58 top sinks lay under 4.15 ns at slow: the
  corner-turn writer flops of columns 2 and 3 and two clock pins of
  column 0's corner-turn SRAM. The collector's gated entries ended the
  window at 4.897 ns.
- Electrical. Of run 023's 48 drivers over a limit, seven were tile
  outputs (bank addresses and enables of tiles 0 and 3, up to 2.905 ns
  800 um from their pins), which the ECO's driver buffers skipped, since
  a tile has more than one output. Most of the others were within 4% of
  the limit: read word flops at 301 to 311 fF, which the ECO had judged
  under it. The ECO's routes of changed nets and the final stage's
  antenna diodes (252 on 115 nets) add capacitance after the ECO has
  judged the wires.
- Setup. ``out_ready`` to ``out_data[52]`` read -0.001 ns in the ECO and
  -0.062 ns at sign-off; the ECO repaired setup to a margin of zero.

2 Fix
=====

The top's ECO (``flow/fdmt_top/eco.tcl``, commit 9620cca) now adds, after
its clock leaf sizing:

- a ``sg13g2_buf_8`` beside the sinks still over 0.15 ns at slow, which the
  long wire then drives alone (12 leaves in this run);
- a split of every clock net over 8 loads into groups of 8 or fewer, each
  behind an ``sg13g2_buf_16`` (one net, 16 loads);
- the window step of the specification, section 6.3: every sink earlier
  than the latest less 0.74 ns gets an ``sg13g2_buf_4`` at its leaf's
  input (36 pads in four rounds; the estimate went from 4.042 to 4.914 ns
  to 4.175 to 4.914 ns);
- slew and capacitance repaired on the slow wires with 5% more
  capacitance, and timing on the extracted wires again;
- a ``sg13g2_buf_8`` outside the tile at each tile output still over a
  limit after sizing, and no buffer behind a driver of size 8 or 16;
- setup repaired to a margin of 0.1 ns.

A first trial set the whole design's limits 10% under the kit's instead of
the wire margin. The kit's limits differ from cell to cell (buffers have
more than 300 fF), so the tighter design limit took them for violators:
sizing took 1,569 drivers in its first round and left 2,004 to be
buffered, and the trial was stopped.

3 Run
=====

``make signoff-fdmt_top SIGNOFF_RECORD=1 SIGNOFF_THREADS=14`` at commit
9620cca, in a build folder copied from run 022's, followed by ``make
own-checks``. The tile's stages were up to date and the top's ran from its
ECO, whose inputs had changed: ECO 538 s (2,561 nets routed again), final
stage 1,700 s (three antenna rounds), GDS 14 s. A trial of the same commit
on a second copy of run 022's build gave the same sign-off figures.

Sign-off ran every check of the top: SIGNOFF OPEN, 26 checks passed,
open: parasitics, slack, clocks, electrical (the same four as run 022).
DRC on the kit's main rules (0 violations; extra rules not run, sign-off's
setting over 10,000 cells), LVS, antennas, routing, IR drop, power, levels
and the rest pass. Own checks: 12 of 12 pass.

==========================================  ==================  ==================
Figure (slow unless named)                  Run 022             Run 024
==========================================  ==================  ==================
Func setup (ns)                             -0.062, 1 endpoint  -0.066, 1 endpoint
Hold at fast, both modes (ns)               +0.041              -0.001, 1 endpoint
Slew pins over the limit                    50 (3.761 ns)       8 (2.633 ns)
Capacitance pins over the limit             19 (323.8 fF)       11 (319.5 fF)
Fanout pins over 8                          1                   0
Clock pins over 150 ps at typical           23 (192.26 ps)      1 (158.93 ps)
Port skew, func / shift (ns)                0.219 / 0.499       0.223 / 0.370
Insertion through the hierarchy (ns)        4.036 to 4.897      4.168 to 4.893
Skew through the hierarchy (ns)             0.860 (fail)        0.725 (pass)
Tile models against flat timing (ns)        0.237               0.237
Hold buffers, share of cell area            3.80%               3.81%
Placed cells; cell area (um2)               37,798; 734,371     37,901; 736,645
Power at typical (mW)                       226.1               226.3
IR drop, VDD / VSS                          0.089% / 0.082%     0.081% / 0.082%
==========================================  ==================  ==================

The setup miss is a new one: ``g_column[0].u_bank_feeder.clearing`` to the
``A_DIN[22]`` pin of a column 0 bank SRAM, through placement buffers of
size 1 driving up to 0.26 pF and two ``sg13g2_buf_8`` that the ECO's
``repair_design`` had inserted on nets without wires. The ECO's setup
repair ended within 0.006 ns of its 0.1 ns margin before the routes, and
the stage read -0.044 ns on this path after them. The hold miss is at a
column 3 corner-turn writer flop behind a pad. ``out_ready`` to
``out_data[52]`` now passes.

4 What is left
==============

- The ECO judges its edits before it routes them, and its routes of the
  nets whose cells it resized come out longer: the column 3 read word
  flop ``read_word[33]`` drove 272 fF after routing, 304 fF after the
  ECO's routes and 312 fF at sign-off. Run 025 adds a second round on the
  ECO's own extracted routes.
- The remaining slew misses are an ``sg13g2_o21ai_1`` (no stronger size)
  into an ECO buffer, two tile outputs and two corner-turn SRAM data
  inputs behind a hold delay cell (0.682 ns against 0.595 ns).
- The one clock pin over 150 ps is a column 2 read word flop behind its
  own ECO leaf (``sg13g2_buf_8``).
- ``fdmt_top:parasitics`` still counts the 360 nets that abutted tile
  pins join (360 of 37,317 loaded nets); ``make own-abutment`` finds all
  of them two touching tile pins.
- The window step was reviewed after it was built (design review record,
  Table 3.1); EC5 is not built yet.
