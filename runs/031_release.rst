.. ---------------------------------------------------------------------------
.. 031_release.rst
.. Release 1.1: both levels built and judged on one commit
.. ---------------------------------------------------------------------------

==================================================
Run 031: Release 1.1, Both Levels on One Commit
==================================================

1 Run
=====

Release 1.1 is commit 430e4dc. A clean clone of it, placed beside the
locked limits so that the sign-off command's lock check runs, with its
``build`` folder linked to an empty folder, ran::

    make -j2 signoff SIGNOFF_RECORD=1 SIGNOFF_THREADS=12

from 01:30:40 UTC. The checkout stayed at 430e4dc from start to end, and
nothing else used the build folder. The tile was built and its views
written by 03:07, and its sign-off ran while the top was built. The
top's GDS was written at 04:24 and its sign-off ended at 05:05, after
which ``make own-checks`` ran as the last step of the same command.

Table 1.1 gives the stage times at 12 threads.

========================  ===========  ===========
Stage                     Tile (s)     Top (s)
========================  ===========  ===========
Synthesis                 6            7
Placement                 55           440
Clock tree                38           171
Routing                   2,723        1,310
ECO                       1,999        894
Final                     703          1,837
Views, three corners      316          -
Sign-off                  597          2,155
========================  ===========  ===========

Beside the run, other work on the machine used up to eight further
threads at lower priority: a trial of the tile (section 7), the GDS
antenna checks (section 5) and a CI run.

2 Stages against runs 028 and 030
=================================

The tile equals run 028's. Its synthesis netlist, final database, final
DEF, final netlist and Liberty models are the same files; its GDS has the
same geometry (KLayout's layout comparison) and differs only in the date
in its header. Its abstract is run 030's, with the pins' antenna areas
(commit c4289ab), and differs from run 028's in those lines alone.

The top's synthesis netlist equals run 028's. Every later stage reads the
tile's abstract, so from the link stage on its databases differ from run
028's: the routing stage's antenna repair met the tiles' gates (993
violations at global routing, 2 left after five rounds; the 2,283 diodes
at partition pins are as in run 028), the final stage's repair took 98
nets and then 1, its first sizing pass found 9 drivers over a slew or
capacitance limit and sized 8 of them, and the stage ended with none.
The ECO and final stages also run the scripts of commit a3d24ca (section
3 of run 030). The top's placement, clock tree, routing, ECO and final
databases are the same files as those of run 030's second trial, which
was built from the same inputs.

3 Sign-off
==========

Both levels passed, the lock check included::

    SIGNOFF PASS fdmt_tile: 28 passed; not applicable: frozen, macros,
    rebuilt, levels, faults, record
    SIGNOFF PASS fdmt_top: 30 passed; not applicable: frozen, rebuilt,
    faults, record

The record check read N/A, since ``--record`` wrote the figures into
``runs/signoff.csv`` instead of comparing them; they are committed with
this record. Against run 028's recorded figures, the top's excepted
endpoints rose from 1,016 to 1,022 and its timed endpoints from 41,219 to
41,222 (as in run 030); the cause was not traced. The tile's DRC ran 862
rules (the kit's main rules and its six extra decks), the top's the 590
main rules with the tiles and SRAMs as black boxes; density was checked
on neither level.

Table 3.1 compares each figure of the README's targets table with run
028. Slow corner unless named.

=====================================  ===============================  ===============================
Figure                                 Run 028 (4b32436)                Run 031 (430e4dc)
=====================================  ===============================  ===============================
Throughput (cycles per block)          1,788                            1,788
Tile coverage, lines / branches        100% / 100%                      100% / 100%
Tile mutants, all / control            27 of 30 / 16 of 20              27 of 30 / 16 of 20
Tile setup, func                       +0.118 ns                        +0.118 ns
Tile setup, shift (output)             +1.008 ns                        +1.008 ns
Tile hold, fast                        +0.049 ns                        +0.049 ns
Tile DRC, LVS, antenna                 0 on 862 rules, pass, 0          0 on 862 rules, pass, 0
Tile electrical                        pass                             pass
Tile clock-pin slew, typical           126.85 ps                        126.85 ps
Tile IR drop, VDD / VSS                0.066% / 0.067%                  0.066% / 0.066%
Tile power, workload, typical          15.129 mW                        15.027 mW
Tile outline                           583,676 um2                      583,676 um2
Tile insertion, skew                   1.956 to 2.275 ns, 0.319 ns      1.956 to 2.275 ns, 0.319 ns
Tile hold buffers                      2.90%                            2.90%
Placed cells, tile / top / all         19,410 / 37,943 / 115,583        19,410 / 37,938 / 115,578
Synthesized cells, all levels          68,083                           68,083
Top coverage, lines / branches         99.78% / 99.09%                  99.78% / 99.70%
Top mutants, all / control             27 of 30 / 18 of 20              28 of 30 / 19 of 20
Top setup, func                        +0.052 ns                        +0.061 ns
Top setup, shift; recovery             +12.379 ns; +0.429 ns            +12.366 ns; +0.550 ns
Top hold, fast, both modes             +0.050 ns                        +0.050 ns
Top slew, worst, slow / fast           0.573 / 0.359 ns                 0.576 / 0.341 ns
Top capacitance, worst                 292.2 fF                         292.4 fF
Top nets without parasitics            0 of 37,370                      0 of 37,363
Top routing, antenna                   pass, 0 (tile inputs not         pass, 0 (tile inputs checked)
                                       checked)
Top DRC, LVS                           0 on 590 rules, pass             0 on 590 rules, pass
Top IR drop, VDD / VSS                 0.081% / 0.082%                  0.085% / 0.081%
Top power, workload, typical           226.3 mW                         227.5 mW
Top clock-pin slew, typical            103.65 ps                        104.33 ps
Top port skew, func / shift            0.231 / 0.379 ns                 0.202 / 0.369 ns
Insertion through the hierarchy        4.168 to 4.907 ns, 0.739 ns      4.155 to 4.863 ns, 0.709 ns
Top hold buffers                       3.90%                            3.92%
Tile models against flat timing        0.057 ns                         0.049 ns
Top models against own timing          not built                        0.039 ns
GDS antenna check, over 220            top: 6 gate shapes, worst 329.9  top: 10, worst 495.2; tile: 0
=====================================  ===============================  ===============================

The own checks' other rows (scan, floorplans, abutment, four-state) are
in Table 4.1. The GDS antenna check was run on both runs' GDS after this
run, with the script of commit 7778596 (section 5).

The tile's power and IR drop changed with its layout unchanged: the
workload run is 4,300 ns longer since the reset bench of run 029
(208,626 against 204,326 ns), and the power is averaged over it. The
top's power counts each tile at that figure. The top's branch coverage
and mutant figures changed with the bench of run 029
(``runs/029_reset_bench.rst``).

The bench runs that run 029 added are part of every sign-off run of both
levels: ``test=reset_core``, ``test=reset_cfg`` and
``test=reset_both,seed=2``, each with ``+verilator+rand+reset+2``. All
twelve runs passed on the RTL, and the gate simulation repeated each of
them on each level's synthesized and final netlists from three random
start states and from all ones (24 of 24 on each level).

4 Own checks
============

``make own-checks`` ran as the last step of the release command, on
the scripts of commit 430e4dc, and all 13 checks passed. Table 4.1 gives
their figures against run 028's.

==============================================  ==========================  ==========================
Own check                                       Run 028                     Run 031
==============================================  ==========================  ==========================
own-outline, tile utilization at placement      58.22%                      58.22%
own-floorplan, both levels                      pass                        pass
own-hold, tile; top                             2.90%; 3.90%                2.90%; 3.92%
own-clock-fdmt_tile                             1.956 to 2.275 ns,          1.956 to 2.275 ns,
                                                skew 0.319 ns               skew 0.319 ns
own-abutment                                    360 strapped nets           360 strapped nets
own-clock-fdmt_top                              4.168 to 4.907 ns,          4.155 to 4.863 ns,
                                                skew 0.739 ns               skew 0.709 ns
own-flat, worst disagreement                    0.057 ns                    0.049 ns at
                                                                            ``u_tile2/bank_wdata_o[47]``
own-top-model, slow / typical / fast            0.040 / 0.022 / 0.012 ns    0.039 / 0.022 / 0.012 ns
                                                (on run 028's databases)
own-scan, tile; top                             4 chains of 826; 8 chains   4 chains of 826; 8 chains
                                                (3,305, 1,560, 1,561)       (3,305, 1,560, 1,561)
own-four-state                                  3 of 3 runs                 3 of 3 runs
==============================================  ==========================  ==========================

The top's hold buffer check counts 1,771 cells named ``hold<N>`` against
1,767 reported inserted in the logs that it reads; the share counts every
cell. ``own-top-model`` wrote the top's three Liberty models from its
final database before comparing them, since the release command builds
no views of the top.

5 Antenna ratios in the GDS
===========================

The own check ``own-antenna-gds`` (``scripts/antenna_gds.py``) was
written after the release commit, from a trap that the sign-off command's
notes on closing describe: the top's database check takes the tiles as
their abstracts, and the kit's antenna deck counts a diode on a net
whatever layer joins it. The check counts each diode from the layer at
which it joins the gate. It was run from commit 7778596 on this run's
GDS files, after the run.

==============================  =====================  =====================
Figure                          ``fdmt_tile``          ``fdmt_top``
==============================  =====================  =====================
KLayout time, 2 threads         215 s                  1,750 s
Markers; gate shapes            10; 2                  133; 27
Worst cumulative metal ratio    200.93                 495.21
Gate shapes over 220            0                      10
Verdict                         PASS                   FAIL
==============================  =====================  =====================

Every marker is one of Ant.b (cumulative metal over 200 times the gate
area with no diode joined); no via, diode or well rule fired. The same
check gave, on run 028's top, 23 gate shapes with markers and 6 over 220
(worst 329.9), and on run 030's top exactly this run's figures. On the
one-gate layout of ``tests/own_checks/bad_antenna.py``, whose diode joins
only through Metal2, it fails with a ratio of 6,153.8, where the kit's
own deck finds no marker.

The ten gate shapes over 220 belong to five cells. The top's two hold
buffers on nets that a tile drives read 495 and 220.2, and three hold
buffers of tiles 1 to 3 on ``cfg_addr_i[1]``, which the previous tile
drives by abutment, read 329.9. Design review, section 6, gives the
causes (AG1 to AG3). The sign-off command's antenna check, which works on
the database, passes both levels.

6 Release runs and views
========================

In the release clone, after the run, ``signoff run signoff/NAME.toml
--release`` ran on this run's build for each level, into folders of
their own::

    SIGNOFF PASS fdmt_tile: 29 passed; not applicable: frozen, macros,
    rebuilt, levels, faults
    SIGNOFF PASS fdmt_top: 31 passed; not applicable: frozen, rebuilt,
    faults

Both compared the lock and the record, which ``--record`` had written in
the same clone. The tile's release run took 10 minutes at 4 jobs, while
the top was built, and the top's 36 minutes at 10 jobs, while the own
checks ran. Each ran the kit's 590 main rules, since a release of over
10,000 cells leaves the extra rules out, and neither checked density.

``make views NUM_THREADS=3`` then wrote the hand-off of both levels into
``build/views`` from this run's databases in 107 s and rebuilt no stage:
the tile's abstract, models, pin order and SPEF, and the top's abstract,
models at slow, typical and fast, pin order, SPEF, constraints, netlists
and GDS (integration notes, Tables 2.1 and 2.2). ``make BLOCK=fdmt_top
unit-picture`` drew ``runs/031_top_units.png``.

7 Trials of diodes at the tile's pins
=====================================

Two trials put an antenna diode inside the tile at each of its 701
signal pins, the clock aside, to remedy AG1 and AG2 of the design review.
Both ran beside the release run or after it, on the tile alone.

The first placed the diodes at the start of the routing stage, on a copy
of run 030's tile clock tree, and ran that stage at 4 threads at lower
priority; its scripts were not merged. Legalized among the placed cells,
the diodes came to rest a mean of 32.7 um from their pins, 485 of them
over 20 um. Detailed routing stayed at 4 Metal2 spacing violations from
about its 40th iteration and ended clean after its 62nd; the stage took
10,941 s (the release's tile: 2,723 s at 12 threads) and left 34 nets
over the antenna ratio for the later stages (28 in the release's tile).
It was stopped in its ECO stage. A diode that joins its pin only after a
long wire does not protect the gate on the pin's layer, so the second
trial fixes the diodes before detailed placement.

The second is the flow of commit e0977bb with ``own_pin_diodes`` set to
1 in the tile's settings (``make BLOCK=fdmt_tile final gds views`` at 10
threads into an empty build folder). The placement stage put each diode
on the nearest free site after the port buffers, FIRM, and detailed
placement moved the other cells off them: all 701 lie within 10 um of
their pins (a mean of 6.0 um, centre to pin, on run 030's placement), and
the other cells moved 0.5 um on average. Table 7.1 compares its reports
with the release's tile.

==============================================  ==================  ==================
Tile figure (flow's own reports)                Release, run 031    Trial
==============================================  ==================  ==================
Setup after the clock tree, slow (ns)           -0.016              +0.026
Hold buffers at the clock tree; at routing      495; 72             480; 15
Setup at global routing, slow (ns)              +0.009              +0.002
Hold at global routing, fast (ns)               +0.051              +0.050
Cell area at global routing (um2)               377,081             379,710
Antenna nets at global routing, first round     91                  88
Detailed routing: iterations, time (s)          29, 2,723 at 12     37, 3,703 at 10
Antenna nets after detailed routing             28                  35
==============================================  ==================  ==================

Detailed routing of the trial ended clean. Its ECO and final stages, its
views and its GDS antenna check had not ended when this record was
written, and no top has been built on it, so the fix is not yet judged.

8 Not run or still open
=======================

- The GDS antenna check fails on the top (section 5). The fix, diodes
  fixed at the tile's pins at placement, is in the flow and off; it was
  tried on the tile alone (section 7), and no top has been built on it.
- Density was checked on neither level, and the kit's extra DRC rules
  did not run on the top.
- The 6 more excepted endpoints were traced after this run (section 9).
- The design review's weaknesses EC5 and EC9 and tile mutants 90 and 105
  remain listed.

9 Later reading: the excepted endpoints
=======================================

The sign-off command's exceptions check counts, for each exception of each
mode, the endpoints that it covers. In both runs the func mode's counts are
equal (210 in all). The shift mode's two reset exceptions (the maximum delay
and the hold false path from ``rst_n`` and ``cfg_rst_n``, lines 78 and 79 of
the top's shift constraints) cover 403 endpoints each in run 028 and 406 in
run 031, which makes the 6.

An OpenROAD session on each run's final top database, with the tiles'
slow Liberty models and the shift constraints, listed the endpoints of
``report_checks -from [get_ports {rst_n cfg_rst_n}]`` (one path for each
endpoint). The lists differ only in ``ANTENNA_1468/A``, ``ANTENNA_1469/A``
and ``ANTENNA_1470/A``, which run 031 has and run 028 has not: three
antenna diodes that the final stage's repair put on the raw reset
distribution, whose input pin ends a path from the reset ports like a
register's reset pin. The four diodes at the tiles' ``rst_n`` pins
(``partition_diode_*``) are in both lists. The count of excepted
endpoints therefore follows the diodes on the reset nets, and no
exception or register changed. This reading was made on the databases of
``/var/cache`` builds of runs 028 and 031 on the build machine, after the
release; it was not repeated on another build.
