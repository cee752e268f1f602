.. ---------------------------------------------------------------------------
.. 036_final_window_trial.rst
.. Trial of the final stage's window pass on run 034's ECO database
.. ---------------------------------------------------------------------------

==========================================================================
Run 036: Trial of the Final Stage's Window Pass on Run 034's ECO Database
==========================================================================

1 Run
=====

Run 034 passed the insertion check through the hierarchy with 10 ps to
spare: 4.119 to 4.909 ns, skew 0.790 ns against 0.8 ns. Its three
earliest sinks, read word flops of column 2 at 4.119 to 4.121 ns, are
the ones that the ECO's second round gave a buf_8 leaf of their own
(FLW-0119), after the first round's window step had set the floor at
4.165 ns. No later step read the window again (design review, EC15).

Commit fac11ed makes the window step one procedure in closure.tcl, which
the ECO's first round calls as before, and lets each sizing pass of the
top's final stage read the window on the final wires and pad the sinks
ahead of it, in up to two rounds, before its sizing; a pass also runs
for such sinks alone. A clone of c36dea4 with the three changed scripts
of fac11ed (the same files), with a copy of run 034's build folder, ran
at lower priority beside the release run 035::

    make BLOCK=fdmt_top BUILD_DIR=build/fdmt_top NUM_THREADS=3 TILE_VIEW_STAGE=8_final \
        -o build/fdmt_top/7_eco.odb final gds
    make own-clock-fdmt_top NUM_THREADS=3
    signoff run signoff/fdmt_top.toml --only slack,clocks,electrical,parasitics -j 3 --out build/trial36_so
    make own-antenna-gds-fdmt_top NUM_THREADS=3

``-o`` kept run 034's ECO database: the ECO's scripts changed only by
moving the window step into a procedure, and the stage was not run
again. The final stage took 4,616 s at 3 threads. This is a trial on
run 034's ECO database, not a build of one commit from an empty folder;
the release run 035 is of commit 256f6ac, without this change.

2 Final stage
=============

The final stage's antenna repair took 117 nets, then 3, then 1, as in
run 034. Its first pass found 11 drivers over a slew or capacitance
limit, setup +0.059 ns, and the window at 4.119 to 4.909 ns on the final
wires. It padded 26 sinks and then 10 (FLW-0064; the estimate after the
pads reads their new nets without wires and so stays early, 4.156 ns),
sized 11 drivers and routed 112 changed nets again with no antenna
violation. The second pass read the window at 4.163 to 4.909 ns, padded
2 and then 2 more, sized 1 driver and routed 12 nets. The flow's report
reads setup +0.067 ns at slow and hold +0.050 ns at fast, as in run 034,
and a cell area of 748,950 um2 (run 034: 748,369 um2).

3 Checks
========

``make own-clock-fdmt_top``::

    clock_insertion: PASS 4.171 to 4.909 ns, skew 0.738 ns (target at most 5.1 ns, skew 0.8 ns)

The earliest sinks are now column 1's read word flops and bank feeder
flops at 4.171 ns; the latest is the collector entry of run 034 at
4.909 ns. The tiles' sinks span 4.178 to 4.582 ns, as in run 034.

The sign-off command, in the clone beside the locked limits, with only
the timing checks that the change can move::

    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=8.51 setup_slack_ns=0.067033 hold_slack_ns=0.050186
    SIGNOFF PARTIAL fdmt_top (not signed off): 4 passed

The worst clock pin reads 114.71 ps at typical (0 of 6,251 over 150 ps)
and the clk port skew 0.183 ns in func and 0.522 ns in shift at slow.

``make own-antenna-gds-fdmt_top`` on the trial's GDS::

    antenna-gds fdmt_top: 140 markers on 28 gate shapes
    antenna-gds fdmt_top: PASS 140 markers over 31 rules, 140 of them within 1.1 times their limit

The worst ratio is 218.33, on the same 28 gate shapes as in run 034.

4 Not run
=========

The other checks of the sign-off command (DRC, LVS, antenna, power,
equivalence and the rest), ``--release``, ``make views`` and the other
own checks were not run on this trial. The ECO stage was not run with
the new procedure; its code is the same as before the move, and a build
from an empty folder runs it.
