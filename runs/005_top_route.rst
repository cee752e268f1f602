.. ---------------------------------------------------------------------------
.. 005_top_route.rst
.. Top clock tree and first routing attempts
.. ---------------------------------------------------------------------------

=========================================
Run 005: Top Clock Tree and Global Route
=========================================

1 Run
=====

The top was rebuilt from its RTL on the views of the tile's clock-tree
database (``fdmt_tile_cts``, propagated clocks, estimated wires) at 5 to 8
threads::

    make BLOCK=fdmt_top NUM_THREADS=8 TILE_VIEW_STAGE=5_cts route

The RTL is that of commit 76e45de and the flow that of commit b40f203 and
later. Every figure here rests on the tile's clock-tree views and on
estimated wires, so all are estimates. The top did not reach a routed
database in this pass, and no sign-off run of the top exists yet.

2 Clock tree
============

Table 2.1 gives the clock arrivals at the slow corner after the top's
tree, for three settings of the tree.

=============================================  ===========  ===============  ===============
Setting                                        Tile pins    Top flops        SRAM clocks
=============================================  ===========  ===============  ===============
Buffer every 150 um, platform clock wire RC    4.43-4.76    median 6.32      median 6.25
Buffer every 600 um, platform clock wire RC    3.11-3.37    median 5.26      median 5.12
Buffer every 600 um, Metal4 and Metal5         2.05-2.22    4.23 (max 4.50)  3.93 (max 4.63)
=============================================  ===========  ===============  ===============

The tree builder treats each tile clock pin as a sink with the tile's own
insertion from its model, and delays the register tree to match it. With
a buffer every 150 um the trunk to the tiles had 33 stages; the register
tree then carried 22 delay buffers of 0.1 ns each. The last setting
routes clocks on Metal4 and Metal5, whose resistance is a quarter of the
platform's average clock wire. In the final floorplan below, the tile pins
read 2.05 to 2.12 ns and the top's flops up to 4.82 ns; with the routed
tile's insertion of 1.93 to 2.24 ns the tile flops lie at 3.97 to 4.35 ns.
The hierarchy therefore stays under 5.1 ns but spreads by about 0.85 ns,
against 0.8 ns. The project's script, on an earlier top, read 4.253 to
5.344 ns with 1.091 ns of skew.

3 Congestion
============

The first global routes at the top never ended. Table 3.1 gives the
estimate of ten rounds on the placement, and the route of the final
floorplan.

=================================  =============  =============  =============  =============
Route                              Metal2         Metal3         Metal5         Total overflow
=================================  =============  =============  =============  =============
Logic channel 161 um, estimate     1219           2467           1661           6669
Logic channel 242 um, 10 rounds    7              92             157            256
=================================  =============  =============  =============  =============

The overflows lay in each column's first pin channel and at the west end
of the logic channel, where the bank buses of a column turn west to the
tile's south pins. The logic channel was sized from its cells at 45%
density (161 um) and is now sized at 30% (242 um), and the pin channels
grew from 120 to 140 um; the die grew from 5060.16 x 3008.88 um to
5060.16 x 3167.64 um. Global routing then restarted its rounds each time
it dropped one clock net's wide rule and ran 40 minutes without ending,
so the top's clock nets now route at the default width.

Repair at global route left setup at -0.467 ns on 6 endpoints (tile 3's
scan_out to the top's ports) and hold at -0.168 ns, from -0.734 ns on 674
endpoints at the SRAMs' data pins before it::

    final |      11 |      20 |        2 |      0 |     3 |    +0.0% |   -0.467 |        0.0 |       -1.8 |      6 | scan_out[1]
    final |       3 |       6 |            0 |    +0.1% |  -0.168 |  -0.168 | u_collector.entry[2239]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The incremental route of the repaired nets ran for over an
hour on one thread against the remaining overflow::

    #5  grt::GlobalRouter::updateDirtyRoutes(bool)
    #6  grt::GlobalRouter::endIncremental(bool)

and was stopped. The incremental route now keeps congestion where the
block allows it, and the detailed router stops after 20 rounds.

A rerun from the clock-tree database with that change passed the
incremental route and reached antenna repair, which found 1,012 antenna
violations, inserted 1,083 diodes and left 485, and was still rerouting
after its diodes 25 minutes later, when this pass ended::

    [INFO GRT-0012] Found 1012 antenna violations.
    [INFO GRT-0012] Found 485 antenna violations.
    [INFO GRT-0015] Inserted 1083 diodes.

4 Timing on the way
===================

After the tree the flow read setup -0.526 ns and hold +0.049 ns. The
worst setup paths run from tile 3's scan_out pins, whose east lockup
latches open at half the period, to the top's scan_out ports (-0.53 ns),
then from out_ready through the collector's pop to its output register
(-0.14 ns in an earlier tree).

5 Open
======

The top's routing, GDS and sign-off run, the flat timing comparison and
the hierarchy's insertion on extracted parasitics are the next work. The
tile models disagreed with flat timing by up to 0.743 ns at tile inputs
on clock-tree databases, because the models' input checks take no input
slew; that stands in the pending list.
