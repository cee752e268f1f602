.. ---------------------------------------------------------------------------
.. 035_release.rst
.. Release 1.2: both levels with pin diodes, built and judged on one commit
.. ---------------------------------------------------------------------------

==================================================================
Run 035: Release 1.2, Both Levels with Pin Diodes on One Commit
==================================================================

1 Run
=====

Release 1.2 is commit 256f6ac. Against release 1.1 (commit 430e4dc, run
031) it gives each of the tile's 701 signal pins an antenna diode at
placement (``own_pin_diodes``, design review, section 6), repairs the
detailed router's last violations in the ECO and final stages and in the
top's closure rounds (section 7, RV1 to RV3), and changes the top's ECO
clock steps: clock sinks still over their slew behind a buf_16 get a
buf_8 of their own in the second round (EC12), and a tile whose clock
pin comes early is padded at the pin (EC13). The commits after bd49d9f
up to 256f6ac change only documents.

A clean clone of 256f6ac, beside the locked limits so that the sign-off
command's lock check runs, with its ``build`` folder linked to an empty
folder, ran::

    make -j2 signoff SIGNOFF_RECORD=1 SIGNOFF_THREADS=12

from 20:07:50 UTC on 26 December. The checkout stayed at 256f6ac from
start to end, and nothing else wrote into its build folder. The tile's
views were written by 22:29 and its sign-off ended at 22:40, while the
top was built. The top's GDS was written at 00:18 and its sign-off
ended at 00:55, after which ``make own-checks`` ran as the last step of
the same command. Beside the run, a trial of the top's final stage (run
036) used three further threads at lower priority until 23:05.

Table 1.1 gives the stage times at 12 threads, from the flow's logs.

========================  ===========  ===========
Stage                     Tile (s)     Top (s)
========================  ===========  ===========
Synthesis                 7            8
Placement                 58           466
Clock tree                45           191
Routing                   3,776        1,658
ECO                       3,531        1,153
Final                     776          3,045
Views, three corners      386          -
Sign-off                  about 660    2,150 (DRC last)
========================  ===========  ===========

2 Stages against runs 033 and 034
=================================

The tile equals run 033's: its final database, final DEF, final netlist,
abstract and three Liberty models are the same files. The top's
synthesis netlist and its databases up to routing are the same files as
run 033's. Its ECO and final databases, final DEF and final netlist are
the same files as those of run 034, which built the ECO and final stage
of commit bd49d9f at 11 threads on a copy of run 033's routed top; no
commit between bd49d9f and 256f6ac changes a flow script. The top's
stages are described in run 034's record (section 2): the window step
padded the four tiles' clock pins and ended at 4.165 to 4.905 ns with
532 pad buffers, and the second round gave two read word flops a buf_8
leaf of their own (FLW-0119).

3 Sign-off
==========

::

    SIGNOFF PASS fdmt_tile: 28 passed; not applicable: frozen, macros,
    rebuilt, levels, faults, record
    SIGNOFF PASS fdmt_top: 30 passed; not applicable: frozen, rebuilt,
    faults, record

The lock check passed on both levels. The record check read N/A, since
``--record`` wrote the figures into ``runs/signoff.csv`` instead of
comparing them; they are committed with this record. The top's excepted
endpoints are 1,076 against release 1.1's 1,022: 27 more antenna diodes
on one reset net, each counted by the shift mode's two reset exceptions
(run 033, section 7). The tile's DRC ran 862 rules (the kit's main rules
and its extra decks) with no marker; the top's ran the kit's 590 main
rules with the tiles and SRAMs as black boxes, and the sign-off command
noted that the extra rules were not run and density was not checked.

``signoff run --release`` in the same clone, each into a folder of its
own: the tile's with ``-j 4`` while the top was built, the top's with
``-j 10`` while the own checks ran::

    SIGNOFF PASS fdmt_tile: 29 passed; not applicable: frozen, macros,
    rebuilt, levels, faults

    SIGNOFF PASS fdmt_top: 31 passed; not applicable: frozen, rebuilt,
    faults

The top's release run compared the record with the figures that the
first run had written, and passed it.

Table 3.1 compares each figure of the README's targets table with
release 1.1 (run 031). Slow corner unless named.

=====================================  ===============================  ===============================
Figure                                 Run 031 (430e4dc)                Run 035 (256f6ac)
=====================================  ===============================  ===============================
Throughput (cycles per block)          1,788                            1,788
Tile coverage, lines / branches        100% / 100%                      100% / 100%
Tile mutants, all / control            27 of 30 / 16 of 20              27 of 30 / 16 of 20
Tile setup, func                       +0.118 ns                        +0.164 ns (``bank_rdata_a_i[85]``
                                                                        to ``aligned[101]``)
Tile setup, shift (output)             +1.008 ns                        +1.031 ns
Tile hold, fast                        +0.049 ns                        +0.034 ns
Tile DRC, LVS, antenna                 0 on 862 rules, pass, 0          0 on 862 rules, pass, 0
Tile clock-pin slew, typical           126.85 ps                        80.98 ps
Tile clock skew; port skew             0.319; 0.198 ns                  0.332; 0.200 ns
Tile IR drop                           0.066%                           0.065%
Tile power, workload, typical          15.027 mW                        14.937 mW
Tile placed cells; cell area           19,410; 380,262 um2              20,077; 383,219 um2
Top coverage, lines / branches         99.78% / 99.70%                  99.78% / 99.70%
Top mutants, all / control             28 of 30 / 19 of 20              28 of 30 / 19 of 20
Top setup, func                        +0.061 ns                        +0.067 ns (``u_tile2/bank_we_o[0]``
                                                                        to a read gate enable of
                                                                        column 2)
Top setup, shift; recovery             +12.366 ns; +0.550 ns            +12.091 ns; +1.152 ns
Top hold, fast, both modes             +0.050 ns                        +0.050 ns
Top slew, worst, slow / fast           0.576 / 0.341 ns                 0.574 / 0.300 ns
Top capacitance, worst                 292.4 fF                         292.5 fF
Top nets without parasitics            0 of 37,363                      0 of 37,981
Top DRC, LVS                           0 on 590 rules, pass             0 on 590 rules, pass
Top IR drop                            0.085%                           0.090%
Top power, workload, typical           227.5 mW                         228.8 mW
Top clock-pin slew, typical            104.33 ps, 0 over                114.71 ps, 0 of 6,251 over
Top port skew, func / shift            0.202 / 0.369 ns                 0.186 / 0.525 ns
Top placed cells; cell area            37,938; 737,505 um2              38,505; 748,369 um2
Top excepted endpoints                 1,022                            1,076
=====================================  ===============================  ===============================

The tile's placed cells include its 701 pin diodes. The top has 567
more cells than in release 1.1; their classes were not compared with
release 1.1's, whose databases are gone, and its hold buffer share fell
from 3.92% to 3.48% (section 4). The top's shift-mode port skew rises
from 0.369 to 0.525 ns against its 1.2 ns limit; its latest register is
the collector entry that also ends the hierarchy's window (4.909 ns).

4 Own checks
============

``make own-checks`` ran as the last step of the release command, on the
scripts of commit 256f6ac. Table 4.1 gives their figures against release
1.1 (run 031).

==============================================  ==========================  ==========================
Own check                                       Run 031                     Run 035
==============================================  ==========================  ==========================
own-outline, tile utilization at placement      58.22%                      58.89% (diodes counted)
own-floorplan, both levels                      pass                        pass
own-hold, tile; top                             2.90%; 3.92%                2.65%; 3.48%
own-clock-fdmt_tile                             1.956 to 2.275 ns,          1.946 to 2.278 ns,
                                                skew 0.319 ns               skew 0.332 ns
own-abutment                                    360 strapped nets           360 strapped nets
own-clock-fdmt_top                              4.155 to 4.863 ns,          4.119 to 4.909 ns,
                                                skew 0.709 ns               skew 0.790 ns
own-flat, worst disagreement                    0.049 ns                    0.060 ns at
                                                                            ``u_tile1/bank_addr_o[6]``
own-top-model, slow / typical / fast            0.039 / 0.022 / 0.012 ns    **failed** in the command;
                                                                            run again alone: 0.040 /
                                                                            0.022 / 0.012 ns
own-scan, tile; top                             4 chains of 826; 8 chains   4 chains of 826; 8 chains
                                                (3,305, 1,560, 1,561)       (3,305, 1,560, 1,561)
own-four-state                                  3 of 3 runs                 3 of 3 runs
own-antenna-gds, tile                           2 gate shapes at 200.93     2 gate shapes at 200.01
own-antenna-gds, top                            **fail**: 10 gate shapes    28 gate shapes over 200,
                                                over 220, worst 495.21      none over 220, worst 218.33
==============================================  ==========================  ==========================

The GDS antenna checks of run 031 were run on its GDS after the release,
with the check of commit 7778596; run 035's ran inside the release
command. The top's passes on this run's GDS: every marker is within 1.1
times the limit, which the check lets stand (140 markers on 28 gate
shapes, as in run 034).

The release command ended at 01:51:39 UTC on 27 December, 5 hours 44
minutes after its start, with exit code 2: ``own checks failed:
own-top-model``, and both levels' sign-off verdict PASS. Of the 15 own
checks, 14 passed in the command.

``own-top-model`` first writes the top's three timing models, one corner
a session, through a make of its own, which ran its sessions side by
side under the release command's ``-j2``. Each session extracted the
top into the same temporary SPEF (``build/fdmt_top/fdmt_top.spef.tmp``);
the typical session read it while the slow one was writing it and
stopped (STA-1670, a syntax error at line 310,446), and the slow session
then found it deleted. No model was written and the check did not run.
The tile's three view sessions had run side by side in the same way
earlier in the command and ended without error; their models and SPEF
are the same files as run 033's. ``make own-top-model`` was then run
again alone in the same clone at 256f6ac, after the command, on the same
build: its sessions ran one after another (118, 119 and 121 s) and the
check passed::

    top_model: PASS worst disagreement 0.040 ns at out_data[42] (slow), within 0.255 ns

Commit a789b1a, after the release, gives each view session files of its
own (its extraction and its model constraints); three sessions side by
side (``make -j3``) on run 036's top then wrote all three models.

The hierarchy check passes with 10 ps to spare. Its earliest sinks are
the three read word flops of column 2 that the ECO's second round gave a
buf_8 of their own (4.119 to 4.121 ns), after the first round had set
the window's floor at 4.165 ns (design review, EC15).

5 Views
=======

After the top's models had been written by ``make own-top-model``,
``make views NUM_THREADS=3`` in the clone at 256f6ac wrote both levels'
hand-off views into an empty ``build/views`` in 101 s and ran no stage of
either flow. The tile's abstract has gate area on all 414 inputs and
diffusion area on all 701 signal pins. ``make BLOCK=fdmt_top
unit-picture`` drew ``runs/035_top_units.png`` from the top's final DEF.

6 Not run or still open
=======================

- Density was checked on neither level, and the kit's extra DRC rules
  did not run on the top (590 main rules); the tile ran 862 rules, main
  and extra. The kit's density deck finds the metals under their
  minimums on both levels, since the block holds no fill (integration
  notes, section 11; read on release 1.1's GDS, not on this run's).
- The hierarchy's insertion skew passes with 10 ps to spare (0.790 ns
  against 0.8 ns). The cause, the ECO's second round moving sinks ahead
  of the window (design review, EC15), is fixed in main after this
  release by commit fac11ed, tried in run 036 (0.738 ns); no release has
  been built on it.
- The tile model's larger hold times at some inputs (run 032, section 4)
  were not traced.
- ``own-top-model`` did not pass inside the release command (section 4).
- The design review's weaknesses EC5, EC9 and EC14 and tile mutants 90
  and 105 remain listed. The top's surviving mutants 17, 21 and 99 are
  the ones that the record of run 029 works through.
