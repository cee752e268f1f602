.. ---------------------------------------------------------------------------
.. 008_top_final.rst
.. Routed top and its recorded sign-off run
.. ---------------------------------------------------------------------------

====================================
Run 008: Routed Top and Its Sign-Off
====================================

1 Run
=====

The top was rebuilt from its RTL in a scratch copy of the repository at
the flow of commit 6e1c935, at 4 threads::

    make BLOCK=fdmt_top NUM_THREADS=4 TILE_VIEW_STAGE=8_final final
    make BLOCK=fdmt_top -o build/fdmt_top/8_final.odb gds
    signoff run signoff/fdmt_top.toml -j 8 --record

Its floorplan, placement, clock tree and routing read run 004's tile
views, since run 007's were not yet written when it started. Run 007
changed only the tile's ECO and antenna diodes, so its LEF, pins and
outline are those of run 004. From the ECO on, the top read run 007's
Liberty, and its GDS and sign-off use run 007's tile GDS and views. The
top was synthesized from the RTL of commit 76e45de, and the sign-off
simulated the RTL of commit 05b8625, whose netlists are the same. A first
start of the sign-off read the older chain stage assertion in its gate
simulation, failed 24 of 24 runs on it, and was stopped and started again.

2 Routing
=========

Table 2.1 gives the routing stage's steps, at 4 threads, while other runs
shared the machine.

=================================  ========  ==============================================
Step                               Minutes   Result
=================================  ========  ==============================================
Global routing, 10 rounds          3         236 overflows
Slew and capacitance repair        13        654 slew and 46 capacitance misses, 748 buffers
Setup repair                       0.5       -0.890 ns, tile 3's scan_out to the ports
Hold repair                        18        646 endpoints, 245 buffers
Antenna repair at global route     1         1,059 violations, 570 jumpers, 1,334 diodes
Detailed routing, 20 rounds        22        22,560 violations to 16
=================================  ========  ==============================================

After the slew repair on the global routes, the bank read select of run
006 (-1.216 ns there) no longer led the flow's setup report. The routing
stage took 62 minutes.

3 ECO
=====

The ECO read setup -1.428 ns and hold -0.199 ns on the extracted, corner-
scaled wires. It repaired 201 slew and 222 capacitance misses (58
buffers, 33 resized cells), setup (36 resized cells, to -0.829 ns at
tile 3's scan_out) and then hold (341 buffers). With unchanged cells
locked, 984 nets were routed again; 16 violations were left after 20
rounds. The ECO took 16 minutes.

4 Final stage
=============

The final stage found 102 antenna nets on the detailed wires; two rounds
of diodes left none. Its detailed routing ended at the block's limit of
20 rounds with 40 short markers, on a bank read word of column 0 and on
the net of a buffer, where both run on Metal4 along the pin edge of the
bank SRAM of column 0, stream 0, pair 0, word 0, over its supply pins.
The stage took 27 minutes. The GDS was streamed with run 007's tile.

Figure 4.1 shows the routed top (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py``).

.. figure:: 008_top_final.png

   Routed top, cells coloured by unit

5 Sign-off
==========

The sign-off run was started at 07:42 from the scratch copy, with
``--record``. When this record was written its DRC was still running and
the levels check had not reported, so the run has no verdict yet and has
written no figures to ``runs/signoff.csv``. It found no locked limits
beside the scratch copy, so the lock comparison did not apply (N/A); the
limits it read are the committed ones. Table 5.1 gives the verdict of each
check that had ended. Its log and reports are the run's own.

================  ======================================================================
Check             Result
================  ======================================================================
design, size      pass
structure         pass
equiv, rtl        pass, with scan_en at 0 and the scan outputs left out
bench, coverage   pass
gatesim           pass, 24 of 24, synthesized and final netlists
crossings         pass
antenna           pass
placement, grid   pass
power, ir         pass; IR drop 0.20% on VDD and 0.14% on VSS
corners, macros   pass
mutants           pass
constrained, sdc  pass
exceptions        pass
parasitics        open (tool): the 360 abutted tile-to-tile nets have no parasitics
electrical        open: 233 slew, 211 capacitance and 68 fanout pins at slow
slack             open: func setup -1.136 ns (15 endpoints, worst scan_in[7] into the
                  scan data pin of chain 7's first flop); output setup -0.608 ns at
                  tile 3's scan_out
clocks            open: 7 of 6,242 clock pins over 150 ps at typical, worst 575.1 ps
routing           open: 28 short markers, two nets to VSS on Metal4
lvs               open: one short, VSS with those two nets; the tile is taken from its
                  own passing LVS
drc, levels       not finished
================  ======================================================================

The worst slew misses are at bank SRAM data inputs (2.769 ns against the
SRAM's 0.595 ns at slow), the worst fanout misses at root buffers of the
bank read clocks, which drive 16 branches, and the worst clock slew miss
at a block control flop.

6 Own checks
============

Table 6.1 gives the project's own checks on this top, with run 007's tile.

=====================  ========  ==============================================================
Check                  Result    Figure
=====================  ========  ==============================================================
own-abutment           pass      360 nets, each two touching tile pins
own-hold-fdmt_top      pass      2,352 hold cells, 4.48% of the standard-cell area
own-scan-fdmt_top      pass      chains 0 to 3 of 3,304 through the tiles, 4 to 7 of 1,560 and 1,561
own-clock-fdmt_top     fail      4.124 to 5.128 ns, skew 1.003 ns, against 5.1 ns and 0.8 ns
own-flat               fail      up to 0.724 ns at u_tile0/bank_rdata_b_i[42], 1,092 pins over 0.255 ns
=====================  ========  ==============================================================

The clock and flat-timing checks first stopped on the 360 abutted nets,
which have no parasitics at the top. They now pass over drivers whose net
reaches a tile pin that the abutment check found touching, and still stop
on any other driver without parasitics; given half of the abutted pins,
the clock check stopped on 360 partly annotated drivers.
In the hierarchy the tiles' flops arrive at 4.124 to 4.763 ns and the
top's own flops at 4.197 to 5.128 ns; the history-clear and read-enable
flops of column 2's bank feeder arrive last.
