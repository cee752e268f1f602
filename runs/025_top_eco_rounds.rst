.. ---------------------------------------------------------------------------
.. 025_top_eco_rounds.rst
.. A second ECO round on the top's own routes
.. ---------------------------------------------------------------------------

===================================================
Run 025: A Second ECO Round on the Top's Own Routes
===================================================

1 Cause
=======

Run 024's ECO judged its edits on the routed wires of run 022 and then
routed the 2,561 nets that they changed. Those routes came out longer
than the wires that had been judged. The column 3 read word flop
``read_word[33]`` drove 272 fF after routing, 304 fF after the ECO's
routes and 312 fF at sign-off (the SPEFs of the three stages). The new
setup miss of run 024 ran through two buffers that the ECO's
``repair_design`` had put on nets without wires: the stage read -0.044 ns
on it after its routes.

2 Fix
=====

The top's ECO stage now runs from a script of its own
(``flow/fdmt_top/eco_stage.tcl``, named in the Makefile for the top
alone, so the tile's stages are unchanged). After the ECO round it opens
the saved database in a new session with the round's extracted wires and
runs a second round (``flow/fdmt_top/eco_routed.tcl``):

- clock leaves over 0.15 ns at slow take the next size up;
- drivers over a slew or capacitance limit on the wires with 3% more
  capacitance (for the final stage's diodes) are sized up, and those with
  no stronger size get an ``sg13g2_buf_8`` at their output;
- setup is repaired to 0.05 ns by sizing alone, which keeps the routes,
  and hold to the flow's 0.05 ns margin;
- the changed nets are routed again.

The ECO also warns when its clock pads move the window's end or leave the
window over its target (review findings EC2 and EC6).

3 Run
=====

A trial of the second round on run 024's trial database (4 threads, final
stage at 6 threads) and a partial sign-off gave setup +0.054 ns, hold
+0.049 ns, 1 slew pin, 1 capacitance pin and 1 clock pin. Commit 5e865f2
then removed the top's slack row from ``signoff/pending`` and the
hierarchy insertion row.

``make signoff-fdmt_top SIGNOFF_RECORD=1 SIGNOFF_THREADS=14`` at commit
5e865f2, in a build folder copied from run 022's, followed by ``make
own-checks``. The tile's stages were up to date, and the top's ran from
its ECO: both rounds 829 s (1 clock leaf and 29 drivers sized, 4 drivers
buffered, 36 hold buffers, 190 nets routed again in the second round),
final stage 1,571 s, GDS 14 s. The run used a worktree beside the
main checkout, where sign-off found no locked limits to compare, so its
lock check reads N/A; the lock check passes in the main checkout (run
024), and the locked files are the same.

Sign-off ran every check of the top: SIGNOFF OPEN, 26 checks passed,
open: parasitics, clocks, electrical. Slack now passes in every mode and
corner. DRC on the kit's main rules (0 violations; extra rules not run,
sign-off's setting over 10,000 cells), LVS, antennas, routing, IR drop,
power and levels pass. Own checks: 12 of 12 pass. ``make views`` then
wrote the hand-off views of both levels from this run's databases in 90 s
and rebuilt no stage. The figures equal the trial's.

==========================================  ==================  ==================
Figure (slow unless named)                  Run 024             Run 025
==========================================  ==================  ==================
Func setup (ns)                             -0.066, 1 endpoint  +0.054
Shift setup (ns)                            +12.369 (run 022)   +12.381
Hold at fast, both modes (ns)               -0.001, 1 endpoint  +0.049
Slew pins over the limit                    8 (2.633 ns)        1 (0.607 ns)
Capacitance pins over the limit             11 (319.5 fF)       1 (338.1 fF)
Fanout pins over 8                          0                   0
Clock pins over 150 ps at typical           1 (158.93 ps)       1 (163.11 ps)
Port skew, func / shift (ns)                0.223 / 0.370       0.231 / 0.379
Insertion through the hierarchy (ns)        4.168 to 4.893      4.168 to 4.905
Skew through the hierarchy (ns)             0.725               0.738
Tile models against flat timing (ns)        0.237               0.237
Hold buffers, share of cell area            3.81%               3.88%
Placed cells; cell area (um2)               37,901; 736,645     37,942; 737,450
Power at typical (mW)                       226.3               226.3
IR drop, VDD / VSS                          0.081% / 0.082%     0.081% / 0.082%
==========================================  ==================  ==================

4 What is left
==============

- Slew: ``A_DIN[20]`` of a column 0 bank SRAM at 0.607 ns against its own
  0.595 ns, behind a placement ``sg13g2_buf_4`` that drives two SRAMs.
- Capacitance: the column 1 read gate enable flop
  (``u_read_gate.enable``) drives 338.1 fF at slow, after the second
  round sized it and its net was routed again, longer (318.6 fF in run
  024). Each round mends what the one before left (run 023: 28 slew and
  21 capacitance pins; run 024: 8 and 11; run 025: 1 and 1), and the
  routes of what it resizes grow again.
- Clock: ``read_word[44]`` of column 2 at 163.11 ps at typical. The first
  round put its own leaf at its sinks' centroid, and the legalizer placed
  it 440 um away in the previous pin channel, so the leaf's wire (894 um
  on Metal2 and Metal3) is as long as before.
- ``fdmt_top:parasitics``: the 360 nets that abutted tile pins join (360
  of 37,357 loaded nets), found by ``make own-abutment``.
- The sign-off's lock check read N/A in the worktree (above). In the main
  checkout at commit d09ca9e, ``signoff run signoff/fdmt_top.toml --only
  lock,slack,clocks,electrical,parasitics`` on this run's build read lock
  PASS, slack PASS (39 of 39 items) and the three open items, each under
  its row of ``signoff/pending``.
- The tile was not rebuilt, and no clean-checkout ``make -j2 signoff``
  ran in this session.

Attempts recorded for the classes still open: electrical, runs 022 (sizing
rounds), 023 (driver buffers), 024 (wire margin and tile output buffers)
and 025 (a second round); clock-pin slew, run 022 (leaf sizing in the ECO),
024 (own leaves) and 025 (leaf sizing on the ECO's routes).

