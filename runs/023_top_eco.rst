.. ---------------------------------------------------------------------------
.. 023_top_eco.rst
.. Driver buffers for the top's electrical misses
.. ---------------------------------------------------------------------------

===============================================
Run 023: Driver Buffers in the Top's ECO, Trial
===============================================

1 Cause
=======

Run 022 left 50 pins over the slew limit at slow on the top, most of them
behind the bank read pick gates::

    fail slew/func/slow_1p08V_125C: 50 pins over; worst place32202/A 3.761 ns
    (at most 2.507), _11835_/Y 3.758 ns (at most 2.507)

``_11835_`` is an ``sg13g2_nand4_1``, which has no stronger size, so the
ECO's sizing rounds pass it by. The ``repair_design`` that follows judges
the routed nets on its own estimates and left it too.

2 Fix
=====

After the sizing rounds, the ECO now takes each driver that is still over
a slew or capacitance limit and puts an ``sg13g2_buf_8`` at its output pin,
driving all its loads. The weak gate then drives only the short net to the
buffer.

3 Run
=====

A worktree at commit 3191c9d with this change copied run 022's top
database up to routing and the tile's final views, ran the top's ECO and
final stage (``make BLOCK=fdmt_top TILE_VIEW_STAGE=8_final final``, 12
threads) and then ``signoff run signoff/fdmt_top.toml --only
slack,clocks,electrical,parasitics -j 14``. The ECO buffered 11 drivers.

==========================================  ================  ================
Figure at slow unless named                 Run 022           Run 023 trial
==========================================  ================  ================
Flow setup after the ECO (ns)               -0.001            +0.014
Flow setup, final stage (ns)                +0.005            +0.007
Sign-off func setup (ns)                    -0.062            -0.056
Slew pins over the limit                    50 (3.761 ns)     28 (2.905 ns)
Capacitance pins over the limit             19 (323.8 fF)     21 (310.7 fF)
Fanout pins over 8                          1                 1
Clock pins over 150 ps at typical           23 (192.26 ps)    23 (199.28 ps)
==========================================  ================  ================

The slew misses fell by 22 and the worst by 0.856 ns. The capacitance
misses, bank read word flops at 300 to 311 fF, were not over the limit on
the ECO's own extraction, so the step did not see them, and two more
drivers crossed the limit. The one fanout miss is a repair buffer that
drives 16 loads.

4 Not checked
=============

The trial was not streamed to GDS and had no DRC, LVS, antenna or full
sign-off run, and release 1.0 (commit c3bb669) does not contain it. The
next build of the top from its ECO carries it.
