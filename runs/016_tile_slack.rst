.. ---------------------------------------------------------------------------
.. 016_tile_slack.rst
.. Tile slack: scan edge budgets and the bank read ECO
.. ---------------------------------------------------------------------------

=================================================
Run 016: Tile Scan Edge Budgets and Bank Read ECO
=================================================

1 Starting point
================

Run 012 left the tile's sign-off OPEN on slack alone, with two misses at
slow::

    -0.0216   slack (VIOLATED)    bank_rdata_a_i[6] to aligned[38]$_DFF_P_/D (func)
    -1.0021   slack (VIOLATED)    scan_lockup1/Q to scan_out[1] (shift)

2 Shift mode
============

Each chain's last flop feeds a lockup latch (``sg13g2_dllrq_1``) that is
open while the clock is low, so ``scan_out`` launches at the falling edge.
Run 012's report::

    20.0000   20.0000   clock clk (fall edge)
    0.4698   22.7692 ^ scan_lockup1/Q (sg13g2_dllrq_1)
    0.2402   23.0094 ^ output9458/X (sg13g2_buf_1)
  -20.0000   22.0082   output external delay

The output budget of half the period had been copied from the top's
other ports. It is a partition budget of the project (the tile's
sign-off configuration and shift-mode SDC), not a locked limit, and it
cannot be met by a latch that launches at half the period. The
specification, section 8.6, now derives the abutted scan edge from the
latch: 18.0 ns out of ``scan_out`` (45% of the period) and 22.0 ns into
``scan_in``, which add up to the 40 ns period, with a minimum delay of
19.2 ns (half the period less the 0.8 ns skew between tiles) taken by the
west input and checked at the east output as -19.2 ns. Commit 6ca8c34
sets them in ``constraints/fdmt_tile_shift.sdc`` and
``signoff/fdmt_tile.toml``.

3 Bank read path
================

The worst func path at slow runs from the south pin through the port
buffer into the aligner's select logic::

    5.5300    7.7932 ^ input external delay
    0.5924    8.4625 ^ input8885/X (sg13g2_buf_1)      106.7 fF, slew 0.678
    0.4963    8.9587 v _13088_/Y (sg13g2_inv_2)
    0.4468    9.9398 ^ _13875_/Y (sg13g2_nand2b_1)
   -0.0216   slack (VIOLATED)

The port buffers that ``buffer_ports`` places are ``sg13g2_buf_1`` and
drive the select gates of several lanes, up to 0.1 pF away. Run 012's ECO
repaired setup to 0.1 ns and stopped at +0.103 ns before it reached them.
The same paths then lost 0.067 ns when the resized cells were routed again
(+0.036 ns in ``7_eco.rpt``) and 0.058 ns more in the final stage and
sign-off's own extraction.

The tile's ECO now takes every bank read port buffer whose output slew
exceeds 0.25 ns at slow to ``sg13g2_buf_4`` before the hold repair, and
repairs setup to 0.3 ns instead of 0.1 ns. In this run the first step
resized 120 port buffers (slews 0.26 to 1.0 ns). The faster inputs cost
hold at fast on the bank read registers, so the hold repair inserted 110
buffers (run 012: 14). Setup repair then started from a worst slack of
-0.233 ns (run 012: -0.467 ns) and ended at +0.219 ns after 66 resized
cells, with 2 endpoints short of the 0.3 ns margin (``scan_out[1]`` the
worst, a func path through the lockup latch). The edits changed 507 nets, which the
detailed router took longer to settle than run 012's 207.

4 Results
=========

The new shift-mode constraints were timed on run 012's final database
with its own slow and fast SPEF (``openroad -threads 1``, the SDC read
alone, not a sign-off run):

==========================  ===========  ==========  =============
Check at the scan edge      Corner       Run 012     New budgets
==========================  ===========  ==========  =============
``scan_out`` setup          slow         -1.002      +1.07
``scan_out`` hold           fast         -           +0.91
``scan_in`` setup           slow         -           +14.34
``scan_in`` hold            fast         -           +20.22
==========================  ===========  ==========  =============

Run 012's figure is sign-off's; the others are on the flow's SPEF. The
``scan_out`` hold check is new (a minimum output delay of -19.2 ns), and
the latch meets it by 0.9 ns at fast.

The ECO of commit 15ffc99 was started on run 012's routed database with
``make BLOCK=fdmt_tile BUILD_DIR=build/fdmt_tile NUM_THREADS=4 eco final``
at 20:43 UTC. Only the ECO and final stages were due. Its detailed
routing of the 507 changed nets was still in its eighth round (60
violations left) at 21:30 UTC, so the final stage and the sign-off
timing run of this record had not started when it was written.

5 Not checked
=============

- The func setup fix is not yet judged: no final stage, no sign-off
  timing, electrical or clocks run on the new ECO database. The ECO
  stage's own +0.219 ns is a repair estimate before routing.
- Hold at fast after the 110 new hold buffers, and the hold buffer
  share (run 012: 2.51% of cell area), are not measured.
- The top's shift-mode budgets at the tiles' scan pins are unchanged.
- Every stage stamp includes the constraint files, so the new shift SDC
  makes ``make`` redo the tile from synthesis on its next run in this
  build folder.
