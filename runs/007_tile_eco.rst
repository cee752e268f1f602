.. ---------------------------------------------------------------------------
.. 007_tile_eco.rst
.. Tile ECO on corner parasitics and antenna repair
.. ---------------------------------------------------------------------------

====================================================
Run 007: Tile ECO on Corner Parasitics and Antennas
====================================================

1 Run
=====

The ECO and final stages of the tile were run again on run 004's routed
database (the routing stage is unchanged), at 5 threads::

    make BLOCK=fdmt_tile NUM_THREADS=5 final gds views
    signoff run signoff/fdmt_tile.toml -j 6 --record

The flow is that of commit 6e1c935. Its RTL carries the chain stage's
assertion change of commit 05b8625, which leaves the synthesized netlist
identical, so the stages before the ECO were not run again.

2 Corner parasitics
===================

Run 004's ECO read +0.003 ns of setup where sign-off read -0.246 ns on
the same path, with the same SPEF. Sign-off times the slow corner with
maximum RC and the fast corner with minimum RC, which for this kit's
nominal rules is the capacitance unit scaled by 1.12 and 0.88. The flow
now writes each corner's SPEF so (``flow/lib/parasitics.tcl``); its ECO,
views, final report and own checks read them. On them, run 004's
database read -0.467 ns before the ECO.

3 ECO variants
==============

Three ECOs were tried on the same routed database. Table 3.1 compares
them.

=================================  ==============  ============  ===========  ==================
ECO                                Nets rerouted   Route rounds  Setup (ns)   Hold (ns)
=================================  ==============  ============  ===========  ==================
Clock and slew repair, cells free  674             35            -2.767       -0.014
Clock and slew repair, locked      192             over 9        stopped      stopped
Timing repair alone, locked        159             7             -0.002       +0.035
=================================  ==============  ============  ===========  ==================

The first variant let the legalizer move unchanged cells. Its repairs
(one clock buffer made larger, repair_design's 10 buffers and 5 resized
cells, 14 hold buffers, 63 resized cells) lay in the crowded rows along
the south edge, where the detailed router took 35 rounds and detoured a
bank read input to 0.30 pF, against 0.10 pF before. The ECO now locks
every unchanged cell around the legalizer. The second variant, with the
same repairs locked, still had 53 violations after 9 rounds and was
stopped once the third had finished. The third, kept, repairs hold and
then setup with 0.03 ns of margin, and its detailed route was clean after
7 rounds. The ECO stage took 37 minutes.

4 Antennas on the detailed wires
================================

Run 004 repaired antennas only on the global router's guides, and 29 nets
broke the ratio on the detailed wires. The final stage now checks the
detailed wires, places diodes and routes again, in a session of its own
(in the ECO's session the detailed router refused the global router's
congested guides, DRT-0352). One round placed 25 diodes, and the route
was clean after 8 rounds, with no antenna net left. The stage took 17
minutes.

5 Sign-off
==========

The sign-off run ended SIGNOFF OPEN with 25 checks passed; its figures
are in ``runs/signoff.csv`` and in the README's table of targets, and its
misses stand in ``signoff/pending``.
