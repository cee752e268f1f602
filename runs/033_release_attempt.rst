.. ---------------------------------------------------------------------------
.. 033_release_attempt.rst
.. Release 1.2 attempt: both levels with pin diodes, built on one commit
.. ---------------------------------------------------------------------------

=====================================================================
Run 033: Release 1.2 Attempt, Both Levels with Pin Diodes on One Commit
=====================================================================

1 Run
=====

Commit b69df71 has the tile's antenna diodes at its pins (``own_pin_diodes``,
design review, section 6), the repair of the router's last violations in
the ECO and final stages (section 7, RV1 and RV2), and the same repair in
the top's closure rounds and final antenna passes (RV3). A clean clone of
it, beside the locked limits so that the lock check runs, with its
``build`` folder linked to an empty folder on a machine whose earlier
build folders were gone, ran::

    make -j2 signoff SIGNOFF_RECORD=1 SIGNOFF_THREADS=12

from 13:24:56 UTC. The checkout stayed at b69df71 from start to end. An
earlier start at f74c353 was stopped after 8 minutes, in the tile's
detailed routing, to add RV3; it gives no figure.

Table 1.1 gives the stage times at 12 threads, from the flow's logs.

========================  ===========  ===========
Stage                     Tile (s)     Top (s)
========================  ===========  ===========
Synthesis                 9            8
Placement                 60           454
Clock tree                42           205
Routing                   3,638        1,580
ECO                       3,105        984
Final                     872          2,543
Views, three corners      421          -
Sign-off                  about 840    2,482 (DRC last)
========================  ===========  ===========

The tile's views were written at 15:35 and its sign-off ended at 15:49,
while the top was built. The top's GDS was written at 17:15 and its
sign-off ended at 17:57 (DRC 2,482 s), after which ``make own-checks``
ran as the last step of the same command.

2 Stages
========

The tile's flow reports equal those of the tile trial of run 032 (setup
+0.002, +0.143 and +0.145 ns at slow after routing, ECO and final stage;
hold +0.050, +0.046 and +0.046 ns at fast; the same sign-off figures in
section 3). The trial's files were lost with its machine, so the
databases were not compared file by file.

The tile's routing stage ended clean after 37 rounds. The ECO's routing
held the same two Metal2 spacing violations from its 4th round to its
20th, between ``_01276_`` (input A of the NAND3 ``_16412_``) and the root
net of ratio table entry 60's gated clock. The repair moved the NAND3 from
(731.52, 332.64) to (746.4, 332.64) and routed its four nets again (13
rounds), and then routed both nets of the violations again from scratch
(13 rounds); the router's report still named the same two violations at
(733.30, 334.60) on Metal2, where the moved gate's input net no longer
runs, and the stage warned (FLW-0117). The final stage's antenna repair
(35 nets, then 2) routed again in 16 rounds and ended with no violation,
and the sign-off DRC found no marker.

The top's ECO stage repaired 612 hold endpoints with 534 buffers in its
first round (run 032's first attempt: 1,263 and 1,072), sized 547
drivers for slew and capacitance and buffered 63, and its routing ended
with no violation after 9 rounds. Its window step ended at 0.841 ns,
over its 0.74 ns aim, with a warning (FLW-0070). The second round sized
26 drivers, buffered 3 and repaired 60 hold endpoints with 58 buffers.
The flow's reports read setup -0.281 ns after routing, -1.097 ns before
the ECO on the extracted routes (``u_tile3/chain_valid_o`` to a collector
entry gate), +0.085 ns after the ECO and +0.058 ns after the final stage
at slow; hold +0.045 ns at fast. The final stage's antenna repair took
144 nets and then 2, and its two sizing passes sized 10 drivers and 1.

3 Sign-off
==========

::

    SIGNOFF PASS fdmt_tile: 28 passed; not applicable: frozen, macros,
    rebuilt, levels, faults, record
    SIGNOFF FAIL fdmt_top (not signed off): 29 passed; failed: clocks;
    not applicable: frozen, rebuilt, faults, record

The lock check passed on both levels. The top fails one item of its
clock check in each mode: one clock pin of 6,251 at 153.64 ps of slew at
typical against 150 ps, ``read_word[49]`` of column 2, stream 1, pair 1,
word 0 (section 5). Every other check of the top passed, slack,
electrical, parasitics, DRC on the kit's 590 main rules, LVS, antenna and
levels among them.

``signoff run signoff/fdmt_tile.toml --release -j 4`` in the same clone,
into a folder of its own, while the top was built::

    SIGNOFF PASS fdmt_tile: 29 passed; not applicable: frozen, macros,
    rebuilt, levels, faults

No ``--release`` run of the top was made, since its normal run failed.
``runs/signoff.csv`` keeps release 1.1's figures; the ones that this run
wrote in its clone are in Table 3.1.

Table 3.1 compares the figures of the README's targets table with release
1.1 (run 031). Slow corner unless named.

=====================================  ===============================  ===============================
Figure                                 Run 031 (430e4dc)                Run 033 (b69df71)
=====================================  ===============================  ===============================
Throughput (cycles per block)          1,788                            1,788
Tile coverage, lines / branches        100% / 100%                      100% / 100%
Tile mutants, all / control            27 of 30 / 16 of 20              27 of 30 / 16 of 20
Tile setup, func                       +0.118 ns                        +0.164 ns (``bank_rdata_a_i``
                                                                        to ``aligned``)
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
Top setup, func                        +0.061 ns                        +0.058 ns
                                                                        (``g_column[0]``
                                                                        ``.u_bank_feeder.pick_a[1]``
                                                                        to ``u_tile0/bank_rdata_a_i[56]``)
Top setup, shift; recovery             +12.366 ns; +0.550 ns            +12.042 ns; +1.134 ns
Top hold, fast, both modes             +0.050 ns                        +0.045 ns
Top slew, worst, slow / fast           0.576 / 0.341 ns                 0.574 / 0.301 ns
Top capacitance, worst                 292.4 fF                         292.2 fF
Top nets without parasitics            0 of 37,363                      0 of 38,047
Top DRC, LVS                           0 on 590 rules, pass             0 on 590 rules, pass
Top IR drop                            0.085%                           0.090%
Top power, workload, typical           227.5 mW                         228.8 mW
Top clock-pin slew, typical            104.33 ps, 0 over                153.64 ps, 1 of 6,251 over
Top port skew, func / shift            0.202 / 0.369 ns                 0.177 / 0.531 ns
Top placed cells; cell area            37,938; 737,505 um2              38,606; 749,652 um2
Top excepted endpoints                 1,022                            1,076
=====================================  ===============================  ===============================

The top's excepted endpoints rose by 54 with the same 15 exceptions; as
in run 031 (section 9 there) this follows the endpoints that the reset
exceptions cover; section 7 traces the 54.

4 Own checks
============

``make own-checks`` ran as the last step of the release command, on the
scripts of commit b69df71. Table 4.1 gives their figures against run 031.

==============================================  ==========================  ==========================
Own check                                       Run 031                     Run 033
==============================================  ==========================  ==========================
own-outline, tile utilization at placement      58.22%                      58.89% (diodes counted)
own-floorplan, both levels                      pass                        pass
own-hold, tile; top                             2.90%; 3.92%                2.65%; 3.62%
own-clock-fdmt_tile                             1.956 to 2.275 ns,          1.946 to 2.278 ns,
                                                skew 0.319 ns               skew 0.332 ns
own-abutment                                    360 strapped nets           360 strapped nets
own-clock-fdmt_top                              4.155 to 4.863 ns,          **fail**: 4.028 to 4.916 ns,
                                                skew 0.709 ns               skew 0.889 ns
own-flat, worst disagreement                    0.049 ns                    0.101 ns at
                                                                            ``u_tile0/scan_in[3]``
own-top-model, slow / typical / fast            0.039 / 0.022 / 0.012 ns    0.040 / 0.022 / 0.012 ns
own-scan, tile; top                             4 chains of 826; 8 chains   4 chains of 826; 8 chains
                                                (3,305, 1,560, 1,561)       (3,305, 1,560, 1,561)
own-four-state                                  3 of 3 runs                 3 of 3 runs
own-antenna-gds, tile                           2 gate shapes at 200.93     2 gate shapes at 200.01
own-antenna-gds, top                            **fail**: 10 gate shapes    24 gate shapes over 200,
                                                over 220, worst 495.21      none over 220, worst 218.33
==============================================  ==========================  ==========================

The GDS antenna check of the top passes on this run's GDS: every marker
is within 1.1 times the limit, which the check lets stand. The diodes at
the tile's pins remove all ten gate shapes over 220 of release 1.1 (run
031, section 5). The own check of the release command gave 120 markers on 24 gate
shapes, as did a run of the same script on the same GDS started by hand
with its own work folder while the sign-off ran.

The release command ended at 18:55:12 UTC, 5 hours 30 minutes after its
start, with exit code 2: ``own checks failed: own-clock-fdmt_top``, and
the top's sign-off verdict FAIL. Of the 15 own checks, 14 passed.

The hierarchy check fails. Its earliest sink is tile 0's ``sum[97]`` at
4.028 ns, its latest a collector entry at 4.916 ns. The tiles' sinks span
4.028 to 4.430 ns and the top's 4.123 to 4.916 ns. The ECO's window step
padded only the top's own sinks and counted each tile with the tile's
insertion of release 1.1 (1.955 ns at its earliest); it ended at 4.064 to
4.905 ns with a warning (FLW-0070), held there by tile 0's pin. Commit
bd49d9f pads an early tile clock pin itself; run 034 judges it.


5 The clock pin over its slew
=============================

The pin's flop lies at (3157.92, 249.48), 537 um south of its leaf, a
buf_16 at (3168.48, 786.24) whose other three sinks lie within 110 um of
it. In the ECO's first round the leaf was a buf_8 with this sink at
0.191 ns of slew at slow; the leaf sizing made it a buf_16, and the own
leaf step that follows, which judges the sinks after that sizing, left
the sink on it. The second round sizes only leaves of buf_4 and buf_8.
On the final stage's wires the flow reads 0.196 ns at slow at this pin,
and 0.158 ns at a read word flop of column 1 behind another buf_16 leaf;
every other clock pin reads under 0.15 ns.

Commit ced5af7 gives the second round the first round's own leaf step:
sinks still over 0.15 ns at slow after its sizing get a buf_8 of their
own beside them, grouped by place. Run 034 judges it.

6 Not run or still open
=======================

- The top is not signed off: clocks fails on one clock pin (section 5)
  and the own hierarchy check on skew (section 4). No ``--release`` run
  of the top and no ``make views`` were made on this run.
- The tile is signed off at b69df71 with ``--release`` PASS, but a release
  is both levels on one commit, so there is no release 1.2.
- The tile model's larger hold times at some inputs (run 032, section 4)
  were not traced. The 54 more excepted endpoints of the top were traced
  after this run (section 7).
- Density was not checked by sign-off on either level, and the kit's
  extra DRC rules did not run on the top (590 main rules); the tile ran
  862 rules, main and extra.
- The design review's weaknesses EC5 and EC9 and tile mutants 90 and 105
  remain listed.

7 Later reading: the excepted endpoints
=======================================

The reading of run 031 (section 9 there) was repeated on this run's
final top database and on run 034's: an OpenROAD session with the
tiles' slow Liberty models and the top's shift constraints listed the
endpoints of ``report_checks -from [get_ports {rst_n cfg_rst_n}]``, one
path for each endpoint. Both runs give 433 endpoints, against 406 in run
031; each of the shift mode's two reset exceptions covers them all, so
the 27 more make the 54 more excepted endpoints.

Of the 433, 30 are the inputs of antenna diodes (``ANTENNA_*/A``),
against 3 in run 031; the other 403 (registers, the four tiles'
``rst_n`` pins and their ``partition_diode_*``) are the endpoints that
run 028 listed. All 30 diodes are in the routed stage's database: the
routing stage's antenna repair put them on one net of the reset
distribution (``net32388``, driven by the sg13g2_buf_2 ``place32388``,
with 7 other loads). In the ECO stage the fanout repair split that net
over five sg13g2_buf_4, and one of these (``fanout42849``) now drives
only 8 of the diodes and no gate. No exception and no register changed;
the count follows the diodes on the reset nets, as in run 031. The
buffer that drives only diodes costs one cell and protects no gate; it
is listed as a weakness (design review, EC14).

The lists of runs 033 and 034 are equal. This reading was made on the
``/var/cache`` builds of runs 033 and 034 on the build machine; the
databases of run 031 were gone, so its 406 is taken from its record.
