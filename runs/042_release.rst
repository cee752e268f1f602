.. ---------------------------------------------------------------------------
.. 042_release.rst
.. Release 1.3: the mended register port, signed off on both levels
.. ---------------------------------------------------------------------------

================================================================
Run 042: Release 1.3, the Mended Register Port on Both Levels
================================================================

1 Run
=====

Release 1.3 is commit dd290b3. Against release 1.2 (commit 256f6ac, run
035) it mends the register port: the holding registers' clock gate opens
only for a transfer that begins outside the configuration reset, so a
request met by ``cfg_rst_n`` keeps its address, data and write flag
until the configuration side leaves reset (FDMT specification, section
6.2; design review, S3). The bench's configuration reset run checks it at
the ports. The tile is unchanged. The top keeps release 1.2's stack,
after the 14.67 mm2 floorplan missed setup at the ECO in run 039
(``runs/039_top_floorplan_i.rst``). Its clock stage matches the clock
gates that the tree builder copies (run 040, section 2; design review,
EC19), and its final stage pads registers that capture an input late
(run 041, section 3).

One clean clone beside the locked files, with its build folder linked to
an empty folder, was brought from commit e3585b4 to 1047367 and then to
dd290b3 by ``git pull``, with no local change. Each stage was built once,
at 12 threads, at the commit given in Table 1.1. make rebuilt a stage
only when the content of one of its inputs changed, and no later commit
up to dd290b3 changes an input of a stage built earlier.

Table 1.1 gives where each stage was built.

==========================================  ========  ===================================
Stages                                      Commit    Run
==========================================  ========  ===================================
Tile, synthesis to views                    1ffd7a0   039, empty folder, copied in
Top, synthesis to placement                 e3585b4   040, ``make -j2 signoff``
Top, clock tree, routing and ECO            1047367   041, ``make -j2 signoff``
Top, final stage and GDS                    dd290b3   042
==========================================  ========  ===================================

In run 041 ``make -j2 signoff SIGNOFF_RECORD=1 SIGNOFF_THREADS=12`` ran
from 17:59 UTC on 27 December. It was ended at 19:11, once the top's
sign-off had begun, so that its own checks would not run twice beside
those started by hand, and the sign-off run was stopped at 19:21 after
its slack check had failed (section 3). At dd290b3 the top's final stage
and GDS were built by::

    make BLOCK=fdmt_top BUILD_DIR=build/fdmt_top NUM_THREADS=12 TILE_VIEW_STAGE=8_final final gds

and then judged by the steps that the release command runs, one by one::

    signoff run signoff/fdmt_top.toml -j 10 --record --out build/signoff/fdmt_top
    signoff run signoff/fdmt_tile.toml -j 2 --out build/signoff/fdmt_tile
    make own-checks

from 20:03 UTC, side by side, and then by ``signoff run --release`` on
both levels, each into a folder of its own.

2 Run 040
=========

Run 040 was the first release attempt on release 1.2's stack, at commit
e3585b4, from the top's synthesis on. Its global routing ended with no
overflow and 2,314 partition diodes, and detailed routing with no
violation. The ECO's window step then read the clock through the
hierarchy at 1.592 to 4.976 ns and stopped after four rounds at 2.092 to
4.976 ns (FLW-0070). The early sinks were nine corner-turn entry flops
of columns 2 and 3, behind copies of four entry gates and of a channel
tap that ``clock_tree_synthesis`` had made to split their load. The
copies hung on the trunk, outside the tap matching, which had ended at
4.340 to 4.924 ns without them. The run was stopped in its final stage.

Commit 1047367 matches every copied gate as a tap of its own. On run
040's placement the copies then end at 4.61 to 4.68 ns, and the matching
at 4.340 to 4.924 ns with 600 delay cells (568 before).

3 Run 041
=========

Run 041 built the top's clock tree, routing, ECO and final stage at
1047367. Table 3.1 gives its stages at 12 threads, from the flow's
reports, setup at slow and hold at fast, beside release 1.2 (run 035).

=================  ==============================  ===================
Stage              Run 041                         Run 035
=================  ==============================  ===================
Placement          395 s (run 040)                 466 s
Clock tree         157 s, -0.006 / +0.039 ns       191 s
Global route       -0.019 / +0.033 ns, 0           0 overflows
                   overflows, 2,314 diodes
Routing            892 s, 0 violations             1,658 s
ECO                749 s, -0.234 / +0.035 ns       1,153 s
Final              about 2,000 s, -0.258 ns        3,045 s
=================  ==============================  ===================

The ECO's window step read 4.185 to 4.962 ns and padded 4 sinks. Its
first round sized 604 drivers and buffered 48 on the extracted wires and
inserted 235 hold buffers, and its second round sized 36 more and
inserted 43. The final stage's first pass padded 11 sinks (window 4.302
to 5.040 ns) and sized 13 drivers, and its second pass ended at -0.258
ns of setup on the out_ready paths, which sizing alone could not mend.

Sign-off then failed its slack check::

    FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.21782 ns (at least 0), out_ready
        to out_data[28]$_DFFE_PP_/D; 9 of 16927 endpoints miss, by 0.8324 ns in all

Every check that had ended before it was stopped passed: lock, design,
size, bench, coverage, structure, equivalence, antenna, RTL, placement,
crossings, gate simulation, parasitics, electrical, corners, grid,
constrained, clocks, exceptions, SDC, mutants, power and routing. Its
DRC, LVS, IR drop and the later checks did not end. The own checks
started by hand had passed the outline, both floorplans, both hold
buffer shares, the tile's insertion, the abutment, the hierarchy's
insertion (4.302 to 5.040 ns, skew 0.738 ns) and flat timing (0.056 ns
at ``u_tile2/bank_addr_o[6]``) when they were stopped.

The nine registers are output registers that ``out_ready`` loads through
the collector's output muxes, clocked at about 4.4 ns against the 4.78 ns
of the register that the input budgets count from, and their paths
end in an sg13g2_nand3_1, for which the kit has no larger size. Commit
dd290b3 pads such registers at their clock pin in each of the final
stage's sizing passes, up to three rounds and a quarter nanosecond inside
the window's end. On run 041's final database its first round picks ten
registers.

4 Final stage
=============

At dd290b3 make rebuilt only the top's final stage and its GDS, from run
041's ECO database, the stage in 2,413 s. Its antenna repair took
141 nets, then 6, then 1, then none. Its first sizing pass found 13
drivers over a limit and setup at -0.237 ns, padded 11 sinks ahead of
the window (4.302 to 5.040 ns), padded 11 input-capturing registers and
then 6 of them again, sized 13 drivers, inserted 22 hold buffers and
routed 137 nets again. The second pass found setup at -0.006 ns, padded
one more register, inserted one hold buffer and routed 10 nets. The
flow's report ends at setup +0.002 ns at slow and hold +0.050 ns at fast,
with 735,012 um2 of cells.

5 Sign-off
==========

At dd290b3::

    SIGNOFF PASS fdmt_top: 30 passed; not applicable: frozen, rebuilt,
    faults, record
    SIGNOFF PASS fdmt_tile: 29 passed; not applicable: frozen, macros,
    rebuilt, levels, faults

The lock check passed on both levels, with no row in ``tb/pending``. The
top's record check read N/A, since ``--record`` wrote its figures into
``runs/signoff.csv``, which is committed with this record; the tile's
compared its figures with that file and passed. The top's levels check
read the tile's ``--release`` report of run 041 at 1047367, whose tile
inputs and configuration are the files of dd290b3. The top's DRC ran the
kit's 590 main rules with the tiles and SRAMs as black boxes, and the
tile's ran 862 rules; density was not checked.

``signoff run --release`` at dd290b3, each level into a folder of its
own, side by side from 20:38 UTC::

    SIGNOFF PASS fdmt_tile: 29 passed; not applicable: frozen, macros,
    rebuilt, levels, faults
    SIGNOFF PASS fdmt_top: 31 passed; not applicable: frozen, rebuilt,
    faults

The top's release run compared the record with the figures that its
first run had written, and passed it.

The top's setup slack is +0.000249 ns, on ``out_ready`` to
``out_data[26]``, so the padded output registers meet their input budget
with no margin.

Table 5.1 compares each figure of the README's targets table with release
1.2 (run 035). Slow corner unless named. The tile's figures are the same
as run 035's in every row.

=====================================  ===============================  ===============================
Figure                                 Run 035 (256f6ac)                Run 042 (dd290b3)
=====================================  ===============================  ===============================
Throughput (cycles per block)          1,788                            1,788
Size check, tile / top                 -                                12,563 / 17,757 (at most 21,000
                                                                        / 19,500)
Top coverage, lines / branches         99.78% / 99.70%                  99.78% / 99.70%
Top mutants, all / control             28 of 30 / 19 of 20              28 of 30 / 19 of 20
Top setup, func                        +0.067 ns                        +0.0002 ns (``out_ready`` to
                                                                        ``out_data[26]``)
Top setup, shift; recovery             +12.091 ns; +1.152 ns            +11.657 ns; +0.313 ns
Top hold, fast, both modes             +0.050 ns                        +0.050 ns
Top slew, worst, slow / fast           0.574 / 0.300 ns                 0.568 / 0.299 ns
Top nets without parasitics            0 of 37,981                      0 of 37,166
Top DRC, LVS                           0 on 590 rules, pass             0 on 590 rules, pass
Top IR drop                            0.090%                           0.091%
Top power, workload, typical           228.8 mW                         227.9 mW
Top clock-pin slew, typical            114.71 ps, 0 of 6,251 over       108.58 ps, 0 of 6,251 over
Top port skew, func / shift            0.186 / 0.525 ns                 0.330 / 0.486 ns
Top placed cells; cell area            38,505; 748,369 um2              38,109; 735,012 um2
Top die                                5060.16 x 3171.42 um             5060.16 x 3167.64 um
Top excepted endpoints                 1,076                            1,072
=====================================  ===============================  ===============================

The func port skew rises from 0.186 to 0.330 ns against its 0.5 ns
limit, since the final stage put 18 pad buffers at the clock pins of
the output registers that out_ready loads, moving them toward the input
budgets' reference (``out_data[51]`` at 4.883 ns against a mean of 4.554
ns).

6 Own checks
============

``make own-checks`` ran at dd290b3 on the release build. Table 6.1 gives
their figures against release 1.2 (run 035).

==============================================  ==========================  ==========================
Own check                                       Run 035                     Run 042
==============================================  ==========================  ==========================
own-outline, tile utilization at placement      58.89%                      58.89%
own-floorplan, both levels                      pass                        pass (top 53.4%, 16.03 mm2
                                                                            against 16.1 mm2)
own-hold, tile; top                             2.65%; 3.48%                2.65%; 2.91%
own-clock-fdmt_tile                             1.946 to 2.278 ns,          1.946 to 2.278 ns,
                                                skew 0.332 ns               skew 0.332 ns
own-abutment                                    360 strapped nets           360 strapped nets
own-clock-fdmt_top                              4.119 to 4.909 ns,          4.302 to 5.040 ns,
                                                skew 0.790 ns               skew 0.738 ns
own-flat, worst disagreement                    0.060 ns                    0.056 ns at
                                                                            ``u_tile2/bank_addr_o[6]``
own-top-model, slow / typical / fast            0.040 / 0.022 / 0.012 ns    0.041 / 0.023 / 0.012 ns
                                                (run again alone)
own-scan, tile; top                             4 chains of 826; 8 chains   4 chains of 826; 8 chains
                                                (3,305, 1,560, 1,561)       (3,305, 1,560, 1,561)
own-four-state                                  3 of 3 runs                 3 of 3 runs
own-antenna-gds, tile                           2 gate shapes at 200.01     2 gate shapes at 200.01
own-antenna-gds, top                            28 gate shapes over 200,    14 gate shapes over 200,
                                                none over 220, worst        none over 220, worst
                                                218.33                      204.66
==============================================  ==========================  ==========================

All 15 own checks passed (``own checks passed``, exit 0), from 20:03 to
20:47 UTC. The top's GDS antenna check reads 66 markers on 14 gate shapes,
all within 1.1 times the limit, which the check lets stand.

7 Views
=======

``make views NUM_THREADS=3`` in the clone at dd290b3 then wrote both
levels' hand-off views into ``build/views`` in 88 s and ran no stage of
either flow, only the hand-off sessions.

8 Not run or still open
=======================

- The release run is not one ``make -j2 signoff`` of one commit from
  start to end: its stages were built at the commits of Table 1.1 and
  judged by the command's steps run one by one (section 1).
- The top's func setup slack is +0.0002 ns: the output registers that
  out_ready loads meet their budget with no margin.
- The kit's extra DRC rules did not run on the top, and density was read
  on the tile's GDS of this run (the same figures as release 1.2's) but
  not on the top's.
- The order in which a falling ``cfg_rst_n`` reaches the holding gate's
  enable, directly and through the cleared request, was not timed.
- The design review's weaknesses EC5, EC9 and EC14 and tile mutants 90
  and 105 remain listed. The top's surviving mutants 17, 21 and 99 are
  the ones that run 029's record works through.
