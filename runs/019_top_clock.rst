.. ---------------------------------------------------------------------------
.. 019_top_clock.rst
.. Trials of a buffered clock trunk for the top
.. ---------------------------------------------------------------------------

=================================================
Run 019: Clock Trunk Trials on the Placed Top
=================================================

1 Run
=====

The top's tree of run 012 reaches the tiles first and column 2's bank read
word flops last, so its insertion through the hierarchy reads 4.221 to
5.992 ns (skew 1.771 ns) against the specification's 5.1 ns and 0.8 ns.
Run 019 tried a designed distribution in its place: a buffered trunk from
the ``clk`` port with one tap per region, local trees built from the taps
alone, and delay cells in front of the taps to match them.

Every trial opened ``build/fdmt_top/4_place.odb`` of the build of commit
a68b28d (tile views of its ``8_final``), read the slow, typical and fast
libraries, sourced a clock script in place of ``flow/fdmt_top/clock.tcl``
and estimated the placement parasitics, at 4 threads. Arrivals are read at
slow at every clock pin of a ``clk`` register and SRAM of the top. A tile's
flops are taken as its clock pin's arrival plus 1.955 to 2.279 ns, the
tile's own insertion in run 012. No trial ran timing repair, routing or
the project's insertion check.

The last trial is the stage's ``clock.tcl`` from commit 1f3c39c, and
section 5 gives its ``5_cts`` stage.

2 Trial tree
============

The script finds the regions from the macros. The columns span their
tiles, and the pin channels lie between the two SRAMs of each pair. The
port's loads fall into 4 tile pins, the logic channel of each column and
each column's four pin channels, and each region is split into clock gate
inputs and other sinks (43 taps). A tile tap sits 10 um south of its pin,
and every other tap at its region's centroid.

Two trunks of sg13g2_buf_16 run east from the port with a stage every
600 um. The tile trunk lies 20 um south of the tiles and drives the tile
taps. The sink trunk, at the port's height, drives the channel taps and
four spines, which run south in each column's vertical channel with one
stage at each pin channel. ``clock_tree_synthesis -clk_nets`` then builds
the local trees from the 39 top taps, followed by ``repair_clock_nets``
at 600 um and the fanout split of the stage's script. The last trial also
lists every clock gate's output net for the builder.

Delay cells (sg13g2_dlygate4sd3_1 above a gap of 0.65 ns, else
sg13g2_buf_4) are then added in front of every tap, and of every clock
gate of a gated region, until the midpoint of its arrivals is within
0.07 ns of the latest midpoint found before any delay was added.

3 Results
=========

Table 1 gives each tree on the same probe. The window spans the top's own
sinks and the tiles' flops; the stock tree is the stage's ``clock.tcl`` of
commit a68b28d.

===================================  ==============  ========  ======  ===============================
Tree                                 Window (ns)     Skew      Delay   Note
                                                     (ns)      cells
===================================  ==============  ========  ======  ===============================
stock (run 012's script)             4.211 to 5.426  1.215     0       tile flops 4.211 to 4.969
taps per region                      3.678 to 7.006  3.328     190     no local trees, moving target
taps per region and kind             4.745 to 7.098  2.353     304     no local trees (CTS-0105)
taps matched per clock gate          5.143 to 6.655  1.512     703     no local trees (CTS-0105)
local trees of buf_4 and buf_8       5.166 to 6.702  1.536     700     338 repair buffers
local trees below the gates too      4.481 to 5.141  0.660     601     154 repair buffers
===================================  ==============  ========  ======  ===============================

In the first three trials the builder built no local tree, because it
skips a net that touches a cell of its own buffer list::

    [WARNING CTS-0105] Net "clktap_bank_0_0_gated_net39664" already has
    clock buffer clktap_bank_0_0_gated39668. Skipping...

The last trial leaves sg13g2_buf_16, the taps' cell, out of the local
trees' list, and the trees were built.

4 Diagnosis
===========

Each trunk stage costs about 0.3 ns on the estimate at slow, not the
0.1 ns the stage's settings assume. The tile trunk's stage inputs read as
follows, with the delay cells in place behind the trunk::

    0.160  0.516  0.827  1.119  1.429  1.721  2.029  2.322 ns

and column 3's spine adds 0.9 ns over its four stages (2.731 to
3.606 ns). Before matching, the tile pins were reached at 0.79, 1.40,
2.01 and 2.58 ns, and the read gates of column 3's last pin channel at 5.89 to 5.98 ns. The
latest branch therefore sets the target near 5.9 ns, and every other
region is delayed up to it, so the window sits about 0.9 ns above the
specification's 5.1 ns with 700 delay cells.

The spread left after matching is in the collector. Its entry gates
(sg13g2_slgcp_1) drive their flops without a local tree: gate 28's output
has 17 loads over 578 um and a slew of 1.48 ns, and ``repair_clock_nets``
then chains buf_16 repeaters along it (5.77, 5.97, 6.12, 6.25, 6.47 and
6.61 ns), so one gate's 65 flops spread over 1.4 ns. Given ``-clk_nets``,
the builder builds only the listed nets and not the gated nets below
them. With the 94 gates' output nets listed as well, the collector's
spread left the window, and the widest region became column 0's logic
channel (4.481 to 5.141 ns, its ct SRAM clock pins first and block
control flops last). The joined list matters, because a Tcl list braces
the escaped names and the builder then stops::

    [ERROR CTS-0056] Error when finding -clk_nets in DB.

5 Stage
=======

The stage ran with the new script on the same placed top::

    make BLOCK=fdmt_top BUILD_DIR=build/fdmt_top NUM_THREADS=4 \
        TILE_VIEW_STAGE=8_final cts

Only ``5_cts`` ran, since the stamps of the earlier stages were
unchanged. It took 227.6 s (1.19 GB). The tree itself read as in the
last trial (43 taps, 601 delay cells, 70 fanout splits). Timing repair
then left -0.803 ns of setup at ``scan_out[1]`` (7 endpoints, -3.2 ns in
all) and inserted 1,002 hold buffers, where run 012's stage inserted
1,768. Table 2 gives the probe read again on ``5_cts.odb`` without
building a tree.

=========================  ==============  ========
Database                   Window (ns)     Skew (ns)
=========================  ==============  ========
tree before legalization   4.481 to 5.141  0.660
``5_cts.odb``              4.381 to 5.237  0.856
=========================  ==============  ========

On the stage's database the earliest sinks are column 2's bank read word
flops (4.381 ns) and the latest the collector's entry flops (5.237 ns).
The SRAMs read 4.553 to 4.872 ns, the tiles' flops 4.633 to 4.985 ns and
the own registers' mean is 4.881 ns. Run 012's ``5_cts.odb`` was
overwritten by this stage, so the stock tree has no figure on this line.

A second probe read ``5_cts.odb`` with the typical libraries alone, on
placement estimates. Of 6,335 clock pins of registers, clock gates and
SRAMs, 6 are over 150 ps: four ``g_column[2].u_ct_writer.entry`` flops
(151.7 to 160.7 ps) and the clock pins of the register port's two gates
on ``cfg_clk`` (294.7 ps at ``u_reg_port.u_hold_gate.u_cell/CLK``), whose
tree this run did not change.

6 Open
======

The window's end lies 0.04 ns past the specification's 5.1 ns before
legalization and 0.14 ns past it on the stage's database, and its skew
there is 0.056 ns over 0.8 ns. The latest branch sets the target, since
column 3's spine and the east end of the trunk cost about 0.3 ns a stage.
Shortening that branch, or splitting column 0's logic channel, would
lower it. The matching only adds delay, so the 601 delay cells hold every
other region back to the latest one. Legalization and repair widened the
window by 0.2 ns, so the matching may need to run again after them.

The first probe's slew report read the design's data pins, so the trials
have no slew figure, and the skew at the port registers was not measured,
since its query failed. The clock buffers' own input pins were not read
for slew. Placement estimates are not routed figures: the same
stock tree reads 4.221 to 5.992 ns through the hierarchy on run 012's
SPEF against 4.211 to 5.426 ns here. Routing, the ECO and sign-off were
not run on the new tree.
