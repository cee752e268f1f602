.. ---------------------------------------------------------------------------
.. 034_top_clock_trial.rst
.. Trial of the top's ECO clock fixes on run 033's routed top
.. ---------------------------------------------------------------------------

==============================================================
Run 034: Trial of the Top's ECO Clock Fixes on Run 033's Top
==============================================================

1 Run
=====

Run 033 failed the top on one clock pin over its slew and on the skew of
the insertion through the hierarchy (its record, sections 4 and 5). Two
commits change the top's ECO stage for them:

- ced5af7: in the second round, clock sinks still over 0.15 ns at slow
  behind a leaf that has no size left get a buf_8 of their own.
- bd49d9f: the window step pads a tile whose clock pin comes early at the
  pin itself, and counts the tile's insertion of run 033 (1.946 to
  2.278 ns).

A clone of bd49d9f beside the locked limits, with a copy of run 033's
build folder, ran::

    make BLOCK=fdmt_top BUILD_DIR=build/fdmt_top NUM_THREADS=11 TILE_VIEW_STAGE=8_final final gds
    signoff run signoff/fdmt_top.toml -j 12 --out build/signoff/fdmt_top
    make own-clock-fdmt_top
    make own-antenna-gds-fdmt_top

The content stamps kept every stage up to the top's routing and the
whole tile, which are run 033's files; the ECO (1,061 s) and final stage
(2,718 s) ran again. A first start of this trial at ced5af7 alone was
stopped in its final stage once run 033's own checks showed the skew
miss; it gives no figure. This is a trial on run 033's routed top, not a
build of one commit from an empty folder.

2 ECO and final stage
=====================

The window step padded the four tiles' clock pins in its first round
(FLW-0120): tile 0's pin arrived at 2.109 ns, which put its earliest
flop at 4.055 ns. The window then closed from 3.921 to 4.905 ns to 4.165
to 4.905 ns (0.740 ns) with 532 pad buffers, where run 033 had stayed at
4.064 to 4.905 ns with 528. The first round repaired 548 hold endpoints
with 473 buffers (run 033: 612 and 534). The second round gave the two
sinks over 0.15 ns at slow, read word flops of columns 1 and 2, a buf_8
each (FLW-0119), sized 24 drivers, buffered 2 and repaired 54 hold
endpoints with 52 buffers. The flow's reports read setup +0.065 ns and
hold +0.049 ns after the ECO, and +0.067 ns and +0.050 ns after the
final stage (run 033: +0.085 / +0.047 and +0.058 / +0.045 ns). The
final stage's antenna repair took 117 nets, then 3, then 1, and ended
with none.

3 Checks
========

The sign-off command on the trial's top, in the clone beside the locked
limits::

    SIGNOFF FAIL fdmt_top (not signed off): 30 passed; failed: record;
    not applicable: frozen, rebuilt, faults

Every check of the design passed, clocks included: the worst clock pin
reads 114.71 ps at typical, 0 of 6,251 over 150 ps (run 033: 153.64 ps, 1
over), and the port skew 0.186 ns in func and 0.525 ns in shift at slow.
Setup is +0.067 ns at slow (``u_tile2/bank_we_o[0]`` to a read gate
enable of column 2), shift setup +12.091 ns, recovery +1.152 ns and hold
+0.050 ns at fast; slew, capacitance and fanout are within the kit's
limits at every corner; DRC found no marker on the 590 main rules, and
LVS, antenna, routing, parasitics (0 nets without), IR drop (0.090%) and
levels passed. Placed cells 38,505 and cell area 748,369 um2 (run 033:
38,606 and 749,652 um2); power 228.8 mW.

The one failure is the record check: ``excepted_endpoints: 1076,
recorded as 1022 (within 0.02)``. ``runs/signoff.csv`` holds release
1.1's figures, and run 033's top has the same 1,076 excepted endpoints
with the same 15 exceptions, so the count comes from the stages that this
trial kept, not from its fixes. In a release run, ``--record`` writes the
figures instead of comparing them. Run 031 traced its 6 more excepted
endpoints to antenna diodes on the raw reset nets (its record, section
9); these 54 were not traced.

``make own-clock-fdmt_top`` passed: 4.119 to 4.909 ns, skew 0.790 ns
against 0.8 ns (run 033: 4.028 to 4.916 ns, 0.889 ns). The tiles' sinks
now span 4.178 to 4.582 ns, the top's 4.119 to 4.909 ns and the SRAMs'
4.182 to 4.318 ns. The margin to the 0.8 ns target is 10 ps.

``make own-antenna-gds-fdmt_top`` passed on the trial's GDS: 140 markers
on 28 gate shapes, all within 1.1 times the limit, worst 218.33 (run 033:
120 markers on 24 gate shapes, the same worst).

4 Not run
=========

- The other own checks (flat timing, top models, scan, abutment, hold
  buffers) were not run on this trial's top.
- No ``--release`` run and no ``make views`` were made.
- This trial does not make a release: release 1.2 needs ``make -j2
  signoff`` on one commit from an empty build folder.
