.. ---------------------------------------------------------------------------
.. 009_clean_signoff.rst
.. Both levels rebuilt by make signoff from a clean checkout
.. ---------------------------------------------------------------------------

=========================================================
Run 009: make signoff from a Clean Checkout, and Trials
=========================================================

1 Run
=====

A clean clone of commit 5a5e05b, with an empty build folder, ran::

    make -j2 signoff SIGNOFF_RECORD=1 SIGNOFF_THREADS=8

It started at 09:00 UTC. Every stage of both levels was built from the
RTL, and the tile was judged while the top was built.

========================  ===========  ===========
Stage                     Tile (s)     Top (s)
========================  ===========  ===========
Placement                 47           396
Clock tree                40           129
Routing                   3,561        2,322
ECO                       1,431        612
Final                     689          1,070
========================  ===========  ===========

2 Tile
======

The tile's routed database is identical byte for byte to run 007's, and
sign-off recorded the same 13 figures in ``runs/signoff.csv``. Its verdict
is the same::

    SIGNOFF OPEN fdmt_tile (not signed off): 25 passed; open: slack, clocks,
    electrical; not applicable: frozen, macros, rebuilt, levels, faults, record

3 Top
=====

The top was placed and routed on the tile's final views of this run. Its
sign-off had judged 27 checks when this record was written, and DRC and
levels were still running, so the run has no verdict. Pending rows for
routing and LVS, which had both failed in run 008, now pass and are
removed.

=============  ======  =====================================================
Check          Result  Figure
=============  ======  =====================================================
routing        pass    no short (run 008: two nets to VSS on Metal4)
lvs            pass    (run 008: that short)
parasitics     open    tool row: the 360 abutted nets have no wire
electrical     open    226 slew, 200 capacitance, 74 fanout pins at slow
slack          open    func setup -0.975 ns, scan_in[7] to hold_addr[0] SCD,
                       9 endpoints; func output setup -0.455 ns at tile 3's
                       scan_out
clocks         open    11 of 6,242 pins over 150 ps at typical, worst 552.7 ps
drc, levels    --      still running
=============  ======  =====================================================

The other 20 checks pass, among them equivalence, gate simulation,
crossings, antennas, the grid, power, IR drop, mutants and coverage.

4 Tile ECO trial (run 010)
==========================

The tile's ECO was run again on run 007's routed database, at 4 threads,
in a scratch copy of the repository (where sign-off has no locked limits
to compare), with the tile ECO of commit 17d13eb:

- the drivers of 7 corner-turn reader clock gate enables, four-input NORs
  whose slew at slow was 2.35 to 3.61 ns, are sized up
- the leaf clock buffer of four bank write data flops, one 540 um away,
  goes from buf_8 to buf_16 (its sink slew at slow from 214 to 162 ps)
- setup is repaired by sizing alone, with 0.1 ns of margin

Two earlier tries were dropped. With ``repair_design`` the ECO buffered
the enables, and the new nets had no wire until routed: setup repair
missed a 0.24 pF fanout buffer net and the routed tile read -0.733 ns.
Timing the new nets on placement estimates beside the SPEF stopped the
repair with EST-0104 (inconsistent parasitics), and setup repair with
buffer removal on SPEF alone crashed in the resizer.

The flow's final report reads +0.038 ns of setup at slow and +0.024 ns of
hold at fast. Sign-off passes electrical and clocks (the pending rows
are removed) and 25 checks in all. Setup in func at slow is -0.022 ns on
3 endpoints (bank_rdata_a_i[6] to aligned[38]), from -0.058 ns on 7; the
shift output budget at the lockup latches reads -1.002 ns.

5 Top trials (run 011)
======================

Global routing of run 008's clock-tree database was tried with the
Metal3 adjustment and the number of rounds, one thread each:

==========  ======  =================  ==========================
Metal3      Rounds  Overflow, total    Over SRAMs, no capacity
==========  ======  =================  ==========================
0.3         10      251                49 (run 008)
0.15        10      22                 0
0.15        30      0                  0
==========  ======  =================  ==========================

Routing that database at 0.15 and 30 rounds (4 threads) ended detailed
routing with no violation after 17 minutes, where run 008 stayed at 8
violations for 16 rounds and left the two shorts.

On run 008's clock-tree database, the 68 clock roots over the fanout of 8
were each split into two buffers of 8 loads, grouped west to east. None
is left over the limit, and the latest flop's insertion stays at 5.00 ns.
A buffer every 300 um of branch (``-branching_point_buffers_distance``)
also removed them but moved the tiles' clock pins from 2.07 to 2.64 ns,
and was dropped.

A top rebuilt with these changes, the chain head rule and the repair of
long clock wires was at routing when this record was written. Its figures
are not recorded.
