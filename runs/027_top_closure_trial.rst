.. ---------------------------------------------------------------------------
.. 027_top_closure_trial.rst
.. Clock leaf groups, final sizing and abutment straps, trial
.. ---------------------------------------------------------------------------

===================================================================
Run 027: Clock Leaf Groups, Final Sizing and Abutment Straps, Trial
===================================================================

1 Causes
========

Run 025 left three items of the top open. The one clock pin over 150 ps
at typical (163.11 ps) was a column 2 read word flop whose own ECO leaf
also served a flop 446 um away in the next pin channel: the leaf went to
the pair's centroid, over an SRAM, and was legalized beside the other
flop. The slew pin (an SRAM ``A_DIN[20]``, 0.607 ns) and the capacitance
pin (a read gate enable flop, 338.1 fF) changed in the final stage, whose
antenna repair runs after the ECO. The parasitics check counted the 360
nets between abutted tiles, which had no wire in the top.

2 Fixes
=======

- The ECO gives own clock leaves to groups of sinks by place, each within
  60 um of its westernmost sink (specification, section 6.3).
- The top's final stage runs in sessions of its own script: the shared
  final stage, then sizing passes on its extracted wires, each with timing
  repair and antenna repair of the rerouted nets, and last a Metal3 strap
  inside the two pins of each abutted net (specification, sections 6.3
  and 7).
- ``make own-abutment`` requires every east pin that faces a tile to be on
  a strapped net of two touching pins. Its bad inputs now include a
  removed strap and a buffer on an abutted net; all three fail the check.

3 Run
=====

The trial ran on a copy of run 025's build, at 3 threads beside the
clean-checkout build of the tile. The ECO stage of commit 3923168 ran
from run 025's routed top. Its second round failed when its script was
edited while it ran (``invalid command name "globaets"``), and make would
have taken the first round's database for the stage's. That round was run
again by hand on the first round's database, the final stage of commit
e2d775d by hand after it, and then ``signoff run signoff/fdmt_top.toml
--only slack,clocks,electrical,parasitics,antenna,routing -j 3``. Commit
3923168 also makes a failed second round remove the first round's
database.

The ECO gave 14 own leaves to 43 sinks (run 025: 12 leaves), and its
window step ended at 4.175 to 4.914 ns with 36 pads, as in run 025. The
final stage's antenna repair took 109 nets and then 1. The first sizing
pass found 5 drivers (1 SRAM data input at slow, 4 read word and select
flops at 300 to 310 fF), sized them and routed 42 nets again, and 2 of
those needed diodes. The second pass sized 1 driver and routed 8 nets.
The stage strapped 360 nets and found no driver over a limit at slow.

==========================================  ==================  ==================
Figure (slow unless named)                  Run 025             Run 027 trial
==========================================  ==================  ==================
Func setup; hold at fast (ns)               +0.054; +0.049      +0.052; +0.050
Slew pins over the limit                    1 (0.607 ns)        0 at slow, 2 at fast
Capacitance pins over the limit             1 (338.1 fF)        0
Clock pins over 150 ps at typical           1 (163.11 ps)       0 (103.65 ps)
Port skew, func and shift (ns)              0.231, 0.379        0.231, 0.379
Nets without parasitics                     360                 0
==========================================  ==================  ==================

Slack, clocks (apart from its pending row, which no longer matched),
parasitics, routing and antenna pass. The two slew pins at fast are the
address inputs ``A_ADDR[1]`` of a column 3 SRAM pair, 0.383 and 0.382 ns
against the SRAM's 0.38 ns at fast. Their driver is an ``sg13g2_buf_16``
560 um away whose output slew is 0.028 ns, so the wire is the slow part,
and the flow had judged slew at slow alone. Commit 28f1862 judges both
corners, and commit 4b32436 gives such far loads a buf_8 at their
centroid.

One more sizing pass of commit 4b32436 then ran by hand on the trial's
final database, with its antenna and strap sessions. It found that driver
over the limit at fast, put a buf_8 beside the two address inputs and
routed 2 nets again, and the stage then found no driver over a limit at
either corner. ``signoff run signoff/fdmt_top.toml --only
electrical,clocks,slack,parasitics -j 3`` passed all four: electrical 19
of 19 items, clocks 16 of 16, slack 39 of 39 (setup +0.052 ns, hold
+0.050 ns) and parasitics 3 of 3.

4 Straps on their own
=====================

Before the flow made them, the straps were added by a short session to a
copy of run 026's top and judged there. Sign-off's parasitics, routing,
antenna and LVS checks pass on it. ``make own-abutment`` finds 360
strapped nets, ``make own-clock-fdmt_top`` reads 4.168 to 4.905 ns (as
before) and ``make own-flat`` now annotates every abutted net, so its
worst disagreement falls from 0.237 ns at the abutted configuration pins
to 0.049 ns at ``u_tile2/bank_wdata_o[47]``.

5 Not checked
=============

DRC, power, IR drop and the project's other own checks did not run on the
trial. Which figures the clean-checkout run gives is in its own record.
