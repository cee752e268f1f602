.. ---------------------------------------------------------------------------
.. 028_clean_signoff.rst
.. Clean-checkout sign-off of both levels
.. ---------------------------------------------------------------------------

===============================================
Run 028: Clean-Checkout Sign-off of Both Levels
===============================================

1 Run
=====

The run started from an empty build folder. A clean clone at commit
ca07143 built the tile from synthesis with::

    make signoff-fdmt_tile SIGNOFF_RECORD=1 SIGNOFF_THREADS=12

from 10:04 to 12:09 UTC, and its sign-off was stopped as it began. The
clone was then brought to commit e2d775d, whose changes from ca07143 are
in the top's ECO and final-stage scripts, the project's abutment check and
documents, so that every tile stage stayed up to date, and from 12:19 UTC
it ran::

    make -j2 signoff SIGNOFF_RECORD=1 SIGNOFF_THREADS=12

While the top was placed and routed, the clone was brought to commits
28f1862 and 4b32436 (the ECO and final stage judge both corners and
buffer far loads, and ``signoff/pending`` is emptied), before the top's
ECO stage began. The top's stages from the ECO on therefore ran the
scripts of commit 4b32436, and its earlier stages have the same inputs at
every one of these commits. Nothing else used the build folder.

The tile came out identical to release 1.0's (run 022): its final DEF is
the same file, and its stage report gives the same +0.176 ns of setup and
+0.045 ns of hold on the flow's extraction. The top's routed stage equals
run 022's too (-0.475 ns of setup and +0.015 ns of hold at global route,
723,831 um2), so its ECO started from the same wires as runs 025 and 027.

Table 1.1 gives the stage times at 12 threads.

========================  ===========  ===========
Stage                     Tile (s)     Top (s)
========================  ===========  ===========
Placement                 67           482
Clock tree                47           183
Routing                   3,311        1,630
ECO                       2,605        942
Final                     940          2,594
Views, three corners      521          -
========================  ===========  ===========

2 Top stages
============

The ECO stage gave 14 own clock leaves to 43 sinks, ended its window step
at 4.175 to 4.914 ns with 36 pads, and its second round sized 28 drivers,
buffered 5 and routed 188 nets again, for +0.058 ns of setup and
+0.050 ns of hold on its own extraction. The final stage's antenna repair
took 109 nets and then 1. Its first sizing pass found 6 drivers over a
limit, sized 5, put a buf_8 beside the far loads of the sixth and routed
44 nets again (1 of them needed a diode), and its second pass sized 1
driver and routed 8 nets. The stage then strapped the 360 abutted nets
and found no driver over a limit at slow or fast, with +0.052 ns of setup
and +0.050 ns of hold.

3 Sign-off
==========

Both levels passed::

    SIGNOFF PASS fdmt_tile: 27 passed; not applicable: lock, frozen,
    macros, rebuilt, levels, faults, record
    SIGNOFF PASS fdmt_top: 29 passed; not applicable: lock, frozen,
    rebuilt, faults, record

The lock check read N/A, since the clone lay outside the main checkout
and sign-off found no locked limits beside it. In the main checkout at
commit 8169db2, whose limits files are those of 4b32436, ``signoff lock``
read LOCK PASS, and ``signoff run --only lock`` passed on both levels.
The tile's DRC ran 862 KLayout rules, the kit's main rules and its six
extra decks (``extra0`` to ``extra5`` in the DRC folder), with no marker.
The top's ran the 590 main rules, with the tiles and SRAMs as black boxes,
since its sign-off configuration sets ``extra_rules = false``. The tile's
``signoff run --release`` below ran the 590 main rules only, because a
release of over 10,000 cells leaves the extra rules out. Density was
checked on neither level. (An earlier version of this record said that
the extra rules ran on neither level; the DRC logs of both runs show the
above.)

==========================================  ==================  ==================
Top figure (slow unless named)              Run 025             Run 028
==========================================  ==================  ==================
Func setup (ns)                             +0.054              +0.052
Shift setup (ns)                            +12.381             +12.379
Hold at fast, both modes (ns)               +0.049              +0.050
Recovery (ns)                               pass                +0.429
Slew pins over the limit                    1 (0.607 ns)        0 (0.573 ns)
Slew pins over the limit at fast            0                   0 (0.359 ns)
Capacitance pins over the limit             1 (338.1 fF)        0 (292.2 fF)
Fanout pins over 8                          0                   0
Clock pins over 150 ps at typical           1 (163.11 ps)       0 (103.65 ps)
Port skew, func / shift (ns)                0.231 / 0.379       0.231 / 0.379
Nets without parasitics                     360 of 37,357       0 of 37,370
Insertion through the hierarchy (ns)        4.168 to 4.905      4.168 to 4.907
Skew through the hierarchy (ns)             0.738               0.739
Tile models against flat timing (ns)        0.237               0.057
Hold buffers, share of cell area            3.88%               3.90%
Placed cells; cell area (um2)               37,942; 737,450     37,943; 737,621
Power at typical (mW)                       226.3               226.3
IR drop, VDD / VSS                          0.081% / 0.082%     0.081% / 0.082%
==========================================  ==================  ==================

The tile's figures equal run 022's: setup +0.118 ns at slow, hold
+0.049 ns at fast, clock-pin slew 126.85 ps at typical, IR drop 0.066% and
0.067%, 15.129 mW, 19,410 placed cells.

4 Own checks
============

``make own-checks`` ran as part of ``make -j2 signoff``, and all 12
checks passed.

==========================  ====================================================
Check                       Result
==========================  ====================================================
own-outline                 58.22% at placement (target 58% +- 2)
own-floorplan, both levels  pass; 4 tiles abutted along the north edge
own-hold, tile; top         2.90%; 3.90% of the standard-cell area
own-clock-fdmt_tile         1.956 to 2.275 ns, skew 0.319 ns
own-abutment                360 strapped nets, one for each east pin facing a tile
own-clock-fdmt_top          4.168 to 4.907 ns, skew 0.739 ns
own-flat                    0.057 ns at ``u_tile0/scan_in[3]`` (hold)
own-scan, tile; top         4 chains of 826; 8 chains (3,305, 1,560, 1,561)
own-four-state              3 of 3 runs pass
==========================  ====================================================

The flat session annotated every driven net, the abutted ones included.
In run 025 the 732 drivers on abutted tile pins had no top parasitics and
were let through, and the worst disagreement, 0.237 ns, lay at those
pins; now it is 0.057 ns. Its tables give a
worst setup of +0.081 ns at slow (``u_tile0/bank_rdata_a_i[10]``) and a
worst hold of +0.058 ns at fast (``u_tile0/bank_wdata_o[28]``) over the
tile pins. The top's hold buffer check counts 1,762 cells against 1,755
in the logs that it reads, since the final stage's timing repair adds
hold buffers after them; the share counts every cell.

After the run, ``make views NUM_THREADS=2`` wrote the hand-off views of
both levels from this run's databases in 123 s and rebuilt no stage, and
``make BLOCK=fdmt_top unit-picture`` drew ``runs/028_top_units.png``.

6 Release runs
==============

In the main checkout at commit 01e76bf, whose flow and limits files are
those of 4b32436, ``signoff run signoff/NAME.toml --release`` ran on this
run's build for each level, into folders of their own::

    SIGNOFF PASS fdmt_tile: 29 passed; not applicable: frozen, macros,
    rebuilt, levels, faults
    SIGNOFF PASS fdmt_top: 31 passed; not applicable: frozen, rebuilt,
    faults

7 Not checked
=============

- Density did not run on either level, and the kit's extra DRC rules did
  not run on the top (they ran on the tile in its sign-off run, not in its
  release run).
- ``make cell-classes`` did not run; the hold buffer shares above are
  those of ``make own-hold-*``.
