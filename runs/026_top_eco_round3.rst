.. ---------------------------------------------------------------------------
.. 026_top_eco_round3.rst
.. A third ECO round on the top, trial
.. ---------------------------------------------------------------------------

============================================
Run 026: A Third ECO Round on the Top, Trial
============================================

1 Question
==========

Run 025 left one slew pin and one capacitance pin at slow. Would one more
round of the ECO's second step on its own routes mend them?

2 Run
=====

The trial copy of run 025's top (the same figures as run 025) ran
``flow/fdmt_top/eco_routed.tcl`` of commit 44f3abb once more on its
``7_eco`` database, then the final stage, both at 14 threads, and
``signoff run signoff/fdmt_top.toml --only
slack,clocks,electrical,parasitics,antenna``. The round sized 2 drivers,
added 3 hold buffers and routed 18 nets again.

==========================================  ==================  ==================
Figure (slow unless named)                  Run 025             Run 026 trial
==========================================  ==================  ==================
Func setup; hold at fast (ns)               +0.054; +0.049      +0.055; +0.049
Slew pins over the limit                    1 (0.607 ns)        1 (0.607 ns)
Capacitance pins over the limit             1 (338.1 fF)        1 (325.5 fF)
Clock pins over 150 ps at typical           1 (163.11 ps)       1 (163.25 ps)
==========================================  ==================  ==================

3 Finding
=========

The round does not reach the two pins, since the ECO's own extraction sees
neither over its limit. Both change in the final stage, whose antenna
repair on the detailed wires comes after the ECO: the column 1 read gate
enable flop (``sg13g2_sdfrbpq_1``) has no diode after the ECO and four
after the final stage, and the SRAM data input ``A_DIN[20]`` of column 0
sits 0.012 ns over the SRAM's own 0.595 ns limit behind an unchanged
``sg13g2_buf_4``. The clock pin's leaf is already the largest buffer. The
next step is a sizing pass after the final stage's antenna repair, and a
legal place for each own clock leaf beside its sinks. The round was not
made part of the flow.

4 Not checked
=============

No GDS, DRC, LVS or full sign-off ran on the trial.
