.. ---------------------------------------------------------------------------
.. 032_pin_diode_trial.rst
.. Both levels with antenna diodes at the tile's pins
.. ---------------------------------------------------------------------------

==========================================================
Run 032: Both Levels with Antenna Diodes at the Tile's Pins
==========================================================

1 Runs
======

Commit 14a131e turned ``own_pin_diodes`` on in the tile's settings
(design review, section 6). Two runs were made on it.

The first was meant as release 1.2: a clean clone of 14a131e beside the
locked limits, with an empty build folder, ran ``make -j2 signoff
SIGNOFF_RECORD=1 SIGNOFF_THREADS=12`` from 08:04 UTC. The tile's
placement fixed its 701 pin diodes, all within 10 um of their pins, and
its routing stage ended clean after 37 rounds of detailed routing in
3,261 s, as in the tile trial of run 031 (section 7 there), whose routed
database is the same file. The ECO stage's detailed routing then held two
Metal2 shorts from its 13th round on, in the same place in every round,
as the stopped trial of run 031 had. The run was stopped at 09:53 in the
ECO's 39th round, before any database of it was written, and is not a
release.

The second is this run's trial. A copy of the first run's build folder
kept its stages up to routing, and a clone of the flow with the repair of
the router's last violations (section 2) ran::

    make BLOCK=fdmt_tile BUILD_DIR=build/fdmt_tile NUM_THREADS=9 final gds views
    make BLOCK=fdmt_top BUILD_DIR=build/fdmt_top NUM_THREADS=11 TILE_VIEW_STAGE=8_final final gds

The tile's ECO stage ran from commit 0182828 with the repair script of
commit dc3fd6c, which the stage reads after its routing, and the later
stages from dc3fd6c; the two commits differ in that script and in
comments. The make stamps of the tile's ECO stage were brought to
dc3fd6c after it, so that no stage ran again.

2 The router's last violations
==============================

The two shorts lay at input A of ``_16412_``, a NAND3 beside a clock
buffer of ratio table entry 60 that the ECO had sized up to a buf_16,
between the gate's input net and the buffer's clock net, which comes
down over the gate. Design review, section 7 (RV1 and RV2), gives the
fix, ``flow/lib/last_shorts.tcl``; each trial below ran on a copy of the
ECO database in a session of its own:

- Mirroring the gate in place moved the short to its input C, and a
  second round mirrored it back.
- Moving the gate by its width and a micron, with a stand-in on its old
  site, put it 14.9 um to the east, and routing ended with no violation
  after 10 rounds.

In the trial's ECO session the same move was made after 20 rounds. Its
routing then ended with two Metal2 spacing violations between the gate's
input net, which now runs past the same point, and the clock net; no
standard cell pin lay at them, so the second round stopped with warning
FLW-0116. The final stage's antenna repair routed again in a session of
its own and ended with no violation (16 rounds over two antenna rounds),
so the tile's final database carries none. A third trial, which removed
both nets' wires and routed them again, was stopped with 10 violations
left after 8 rounds, to give its threads to the top.

3 Tile
======

Table 3.1 gives the tile's stage figures from the flow's own reports
(``reports/<stage>.rpt``), slow corner for setup and fast for hold,
against release 1.1 (run 031). The flow's reports read the stage's own
extraction; the sign-off figures are in section 5.

=====================================  ========================  ========================
Figure                                 Run 031                   Run 032
=====================================  ========================  ========================
Pin diodes, over 10 um from their pin  none placed               701, 0
Setup after routing / ECO / final      +0.009 / +0.175 /         +0.002 / +0.143 /
                                       +0.176 ns                 +0.145 ns
Hold after routing / ECO / final       +0.051 / +0.045 /         +0.050 / +0.046 /
                                       +0.045 ns                 +0.046 ns
Cell area after routing / final        377,081 / 380,262 um2     379,710 / 383,219 um2
Detailed routing rounds, route / ECO   29 / 14                   37 / 38
=====================================  ========================  ========================

The ECO's 38 rounds are its 20, one round of the repair with its 18, and
the time was 2,887 s at 9 threads. The final stage took 887 s.

``make own-antenna-gds-fdmt_tile`` passes on the trial's tile GDS: 10
markers on 2 gate shapes at a ratio of 200.01, within 1.1 times the limit
(run 031: 2 gate shapes at 200.93).

``signoff run signoff/fdmt_tile.toml -j 2`` in the trial's clone, which
lies beside the locked limits, gave::

    SIGNOFF PASS fdmt_tile: 29 passed; not applicable: frozen, macros,
    rebuilt, levels, faults

The lock check passed, and the record check compared the figures with
``runs/signoff.csv`` of release 1.1 and passed. Table 3.2 gives the
sign-off figures that changed. The DRC ran the kit's 862 rules, main and
extra, with no marker; LVS, equivalence, the bench on RTL and both
netlists, coverage and mutants passed as in release 1.1.

=====================================  ====================  ====================
Sign-off figure                        Run 031               Run 032
=====================================  ====================  ====================
Setup, func, slow                      +0.118 ns             +0.164 ns
Setup, shift, slow                     +1.008 ns             +1.031 ns
Hold, fast                             +0.049 ns             +0.034 ns
Placed cells                           19,410                20,077
Cell area                              380,262 um2           383,219 um2
Wire length                            1,215,341 um          1,219,661 um
Clock-pin slew, typical                126.85 ps             80.98 ps
Clock skew; port skew                  0.319; 0.198 ns       0.332; 0.200 ns
Power, workload, typical               15.027 mW             14.937 mW
IR drop                                0.066%                0.065%
=====================================  ====================  ====================

The worst setup path runs from ``bank_rdata_a_i[85]`` to
``aligned[101]``, and the worst hold path at fast from
``bank_rdata_b_i[40]`` to ``u_merge.g_lane[2].operand_q[8]``.

4 Top
=====

The top was built on the trial tile's final views (``TILE_VIEW_STAGE=8_final``)
at 11 threads: placement 224 s, clock tree 176 s, routing 1,338 s. Its
stage reports against release 1.1, slow corner for setup and fast for
hold:

=====================================  ========================  ========================
Figure                                 Run 031                   Run 032, first ECO
=====================================  ========================  ========================
Setup, hold after the clock tree       +0.004 / +0.036 ns        -0.000 / +0.037 ns
Setup, hold after routing              -0.475 / +0.015 ns        +0.009 / -0.094 ns
Hold repair, ECO first round           484 endpoints, 383        1,263 endpoints, 1,072
                                       buffers                   buffers
ECO routing, violations left           0                         4
Setup, hold after the first round      -0.067 / +0.021 ns        -2.364 / -3.717 ns
Hold repair, ECO second round          44 endpoints, 43          1,127 endpoints, 1,088
                                       buffers                   buffers
=====================================  ========================  ========================

The first round's routing ended its 20 rounds with four Metal4 shorts of
one net of the ECO's clock window step, ``eco_clock_pad_3064_net45494``,
against VDD and an obstruction at (4379.4, 2420.3). No standard cell pin
lay at them, so the repair of commit dc3fd6c only warned (FLW-0116).
After that round, setup read -2.33 ns from ``u_collector.entry[680]`` to
``out_data[40]`` and hold -3.7 ns, paths between registers of the top,
which points at a clock leaf whose pad net was left unfinished. The
second round's hold repair then put 1,088 buffers into the top, and its
legalizer failed on one of them (DPL-0036 at ``hold49522``), which ended
the stage. This is the case RV2 of the design review; commit 3f9c751
routes the nets of such violations again from scratch.

The tile's models of this trial ask more hold time at some inputs than
release 1.1's: at fast, up to 0.294 ns more at ``ct_rdata_i[25]`` and
0.26 to 0.27 ns more at several ``bank_rdata`` inputs, 0.036 ns more on
average over the 412 inputs. This was read from the two fast Liberty
models and its cause was not traced; it adds to the top's hold repair.

5 Top, second attempt
=====================

The top's ECO and final stages were started again from the trial's routed
top with commit 3f9c751, at 14 threads::

    make BLOCK=fdmt_top BUILD_DIR=build/fdmt_top NUM_THREADS=14 TILE_VIEW_STAGE=8_final final gds

The machine was shut down during its ECO stage, and its build folder,
logs and databases were lost with it. This attempt gives no figure. The
top on the pin-diode tile is therefore judged in the next full build
(run 033), which starts from an empty build folder.
