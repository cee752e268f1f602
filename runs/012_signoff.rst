.. ---------------------------------------------------------------------------
.. 012_signoff.rst
.. Both levels judged by make signoff, with the top's trials before it
.. ---------------------------------------------------------------------------

==========================================================
Run 012: make signoff at Commit 7cd8d82, and Trials
==========================================================

1 Run
=====

A clone of the repository held the build folder of run 009, copied
whole. At commit 18038d6, with the clone's working tree clean, it ran::

    make signoff-build-fdmt_tile SIGNOFF_THREADS=8

from 14:50 UTC. Each stage compares the content of its inputs with its
stamp. Commit 17d13eb had changed the scan script, an input of the tile's
floorplan and placement, so both ran again. Their databases came out
identical byte for byte to run 009's, so the clock tree and routing were
kept. The ECO (1,407 s), the final stage, the GDS and the views were
rebuilt with the tile ECO of commit 17d13eb.

The clone was then brought to commit 7cd8d82, which changes only the
top's files, and at 15:34 UTC ran::

    make -j2 signoff SIGNOFF_RECORD=1 SIGNOFF_THREADS=8

The tile's stages were up to date and its sign-off ran with
``--record``. The top was rebuilt from synthesis on the tile's final
views:

========================  ===========
Top stage                 Time (s)
========================  ===========
Placement                 384
Clock tree                173
Routing                   1,677
ECO                       782
Final                     1,619
========================  ===========

2 Tile
======

The tile's flow reports +0.038 ns of setup at slow and +0.024 ns of hold
at fast, the figures of trial run 010. Sign-off::

    SIGNOFF OPEN fdmt_tile (not signed off): 27 passed; open: slack; not
    applicable: frozen, macros, rebuilt, levels, faults, record

Electrical and clocks now pass, and their pending rows were removed
before the run. Slack stays open:

- func setup at slow -0.0216 ns, ``bank_rdata_a_i[6]`` to ``aligned[38]``,
  3 of 6,638 endpoints, 0.0455 ns in all
- shift output setup -1.0021 ns at slow, ``scan_lockup1/Q`` to
  ``scan_out[1]``, 4 of 288 endpoints (-0.738 ns at typical, -0.553 ns at
  fast); the lockup latch opens at half the period and the locked output
  budget is half the period

The top's sign-off started at 16:53 UTC and ended at 17:42 UTC (DRC
took 3,018 s of it). The project's own checks followed and ended at
17:58 UTC.

3 Top
=====

Sign-off::

    SIGNOFF FAIL fdmt_top (not signed off): 25 passed; failed: clocks; open:
    parasitics, slack, electrical, levels; not applicable: frozen, rebuilt,
    faults, record

It is the top's first sign-off run that judged every check. Clocks fail
because their pending row had been removed before the run: the clock
tree probe (section 5) had read one clock pin over 150 ps at slow, and
the routed top has 20 over it at typical, with a port skew miss that no
earlier run had. The row is back in ``signoff/pending`` with these
figures.

DRC passes with the kit's main rules; sign-off notes that the extra rules
were not run (``decks.extra_rules`` is false, as at a release) and that
density was not checked. LVS, routing, antennas, the grid, power, IR drop
(static, ideal supplies at the TopMetal2 pins), equivalence, gate
simulation, crossings, mutants and coverage pass.

===========  ======  ======================================================
Check        Result  Figure (slow unless named)
===========  ======  ======================================================
drc          pass    main rules; extra rules and density not run
lvs          pass    tiles and SRAMs as black boxes, tile LVS from its run
parasitics   open    tool row: 360 of 48,460 loaded nets, the abutted ones
electrical   open    14 slew pins (worst 2.823 ns against 2.507 ns at
                     wire38982/A), 28 capacitance drivers (worst 370.5 fF,
                     the hold buffer hold42494), 9 fanout (hold buffers
                     driving up to 12); run 009: 226, 200 and 74
slack        open    func setup -0.528 ns, scan_in[1] to u_tile0/scan_in[1],
                     14 endpoints; func recovery -0.223 ns, core reset
                     synchronizer to column 2's bank feeder, 8 endpoints;
                     func output setup -0.408 ns at tile 3's scan_out;
                     shift output setup -0.863 ns; shift hold -0.134 ns at
                     slow, -0.238 ns at fast on 92 endpoints, hold_data[6]
                     into u_reg_core.cfg_valid's scan data pin (run 009:
                     -3.19 ns on 85)
clocks       fail    port skew 0.520 ns against 0.5 ns on 13 of 138 clk
                     port registers; 20 of 6,242 clock pins over 150 ps at
                     typical, worst 258.5 ps at a column 2 bank read word
                     flop
levels       open    the tile's run is OPEN
===========  ======  ======================================================

Func hold passes at every corner. The scan input path of run 009
(-0.975 ns into a register port flop at a chain head) is gone with the
chain order of commit 17d13eb. The configuration clock's root delay took
the shift-mode hold misses from -3.19 ns to -0.238 ns.

The flow's own figures: routing ended with no violation and no global
routing overflow; the ECO's sizing took 345 drivers up one step and 1 in
a second round, and repair_design then found 29 slew and 8 capacitance
violations and inserted 45 buffers; the final stage reads -0.558 ns of
setup at slow and +0.003 ns of hold at fast. The ECO took four
repeater clock leaves from buf_8 to buf_16 (sink slew 0.158 to 0.232 ns
at slow).

The picture of the final top is ``012_top_final.png``.

4 Own checks
============

``make own-checks`` ran inside ``make signoff``. It exits 2, with two
checks failing:

============================  ======  ================================================
Check                         Result  Figure
============================  ======  ================================================
own-clock-fdmt_tile           pass    1.955 to 2.279 ns, skew 0.324 ns
own-clock-fdmt_top            fail    4.221 to 5.992 ns, skew 1.771 ns; 3,681 sinks
                                      after 5.1 ns (run 008: 4.124 to 5.128, 1.003)
own-abutment                  pass    360 nets of two touching tile pins
own-flat                      fail    models against flat timing up to 0.650 ns at
                                      u_tile0/bank_rdata_a_i[53]; 1,192 pins over
                                      0.255 ns; flat setup -0.449 ns at
                                      u_tile0/bank_rdata_a_i[103] (model +0.175 ns)
own-hold-fdmt_tile            pass    2.51% of the standard-cell area
own-hold-fdmt_top             pass    5.00% (2,663 cells named hold<N>)
own-outline                   pass    2.533:1, 58.22%
own-scan-fdmt_tile            pass    4 chains of 826
own-scan-fdmt_top             pass    chains 0 to 3 of 3,304 through the tiles,
                                      4 to 7 of 1,560 and 1,561
own-four-state                pass    3 of 3 runs
============================  ======  ================================================

By hierarchy, the top's own flops read 4.558 to 5.992 ns, the SRAMs 4.744
to 5.563 ns, and tiles 0 to 3 from 4.221 to 5.108 ns. The clock tree that
commit 17d13eb chose for slew (section 5) moved the top's flops about
0.5 ns later than run 009's tree.

5 Clock tree probes (run 013)
=============================

The clock tree stage's script was run without timing repair on the
placed top of a rebuild of commit 17d13eb, 2 threads each, and the
arrivals were read on placement estimates at slow.

=====================================  ========  ========  ==========  ==============
Tree                                   Median    Latest    Tiles       Clock pins
                                       flop      flop      (ns)        over 150 ps
                                       (ns)      (ns)                  at slow
=====================================  ========  ========  ==========  ==============
split roots, clock wires cut at 600    5.006     5.491     2.37-2.71   1 (191 ps)
split roots, no wire repair            4.714     5.037     2.19-2.35   125 (633 ps)
split roots, clock wires cut at 1000   4.736     5.089     2.22-2.46   118 (488 ps)
run 009's tree (its own CTS stage)     4.496     4.768     2.00-2.16   34 (600 ps)
=====================================  ========  ========  ==========  ==============

The first tree is commit 17d13eb's and was kept, since the clock-pin slew
is a sign-off limit and the insertion through the hierarchy is still
open in any case (section 4). On the kept tree the latest top flop, a
column 2 bank read word flop at 5.46 ns, is reached through 14 balance
delay buffers (about 1.7 ns), which hold the top's flops behind the
tiles, and through a branch that runs 1.6 mm south from the tree's east
node over four repeaters (0.67 ns).

The configuration clock's 87 flops were clocked at 0.92 ns, about 4 ns
before the median clk flop. The root delay of commit 064c76d added six
delay cells on that tree and brought them to 4.82 ns against 5.01 ns.

6 Top ECO trials (run 014)
==========================

The top's ECO stage was run on run 009's routed top, at 4 threads, in a
scratch copy of the repository. The figures are read on the SPEF that the
ECO stage writes after it routes the changed nets, at slow; the fanout
count is of run 009's clock tree, whose roots drive 16.

=============================================  ===========  ==========
ECO                                            Slew, cap,   Worst
                                               fanout       setup (ns)
=============================================  ===========  ==========
run 009's (repair_design, then timing)         512          -0.529
sizing first, then repair_design without       123          -1.188
buf_1 and buf_2
sizing first, then repair_design without       117          -1.073
buf_1, buf_2 and the delay cells
=============================================  ===========  ==========

Sizing took 368 drivers up one step in its first round and 2 in its
second. On the last try 27 slew and 16 capacitance violations are left,
with the 74 fanout items of that tree. In the second try repair_design
had buffered a bank read select with three dlygate4sd3_1 cells, and a
tile 3 read data input missed setup by 1.188 ns. In the last try the
worst setup is the scan input path into chain 7's first flop, which
commit 17d13eb's chain order removes, and the next is a tile 2 scan input
at -0.53 ns.

A probe on run 009's final SPEF found the cause of the SRAM data pins'
slew: the worst, 2.59 ns against 0.595 ns, was behind a buf_1 that run
009's ECO had inserted, driving 0.29 pF over 820 um to two SRAM pins and
a buffer, and 98 more were behind placement buf_4 cells. Sizing alone on
that SPEF took 426 slew and capacitance violations to 24 in three rounds.
