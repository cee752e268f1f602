.. ---------------------------------------------------------------------------
.. 022_release.rst
.. Release sign-off run of both levels
.. ---------------------------------------------------------------------------

======================================
Run 022: Release Sign-off, Both Levels
======================================

1 Run
=====

The run started from an empty build folder on a fresh machine. A clean
clone at commit c2fdab8 built the tile from synthesis with::

    make signoff-build-fdmt_tile SIGNOFF_THREADS=12

from 00:15 to 02:13 UTC. Nothing else used the tile's build while it ran.
The clone was then brought to commit 9f0e623, which changes only the
top's flow files, its constraints and documents, so that every tile stage
stayed up to date, and from 02:14 UTC it ran::

    make -j2 signoff SIGNOFF_RECORD=1 SIGNOFF_THREADS=7

Table 1.1 gives the tile's stage times at 12 threads.

========================  ===========
Tile stage                Time (s)
========================  ===========
Placement                 123
Clock tree                47
Routing                   3,223
ECO                       2,275
Final                     854
Views, three corners      493
========================  ===========

2 Tile
======

The tile's first sign-off in this run ended in SIGNOFF FAIL with 27 checks
passing. Its only failed item was ``pending/*`` of the slack check::

    nothing fails under the pending row fdmt_tile:slack: remove the row

Commit 864900c removed the row, and the clone, at that commit, judged the
tile again with ``make signoff-fdmt_tile SIGNOFF_RECORD=1
SIGNOFF_THREADS=7`` while the top was routed::

    SIGNOFF PASS fdmt_tile: 28 passed; not applicable: frozen, macros,
    rebuilt, levels, faults, record

It is the first level of the design that is signed off. The clone then
ran ``signoff run signoff/fdmt_tile.toml --release -j 7`` into a folder of
its own::

    SIGNOFF PASS fdmt_tile: 29 passed; not applicable: frozen, macros,
    rebuilt, levels, faults

Its DRC ran the kit's main rules; the command left out the extra rules and
density at a release of over 10,000 cells. Its record check compared the
figures with ``runs/signoff.csv`` as the runs with ``--record`` had
written it in the clone, and every figure was within its tolerance. That
file is committed with this record. Table 2.1 gives
its figures against run 012.

==============================================  ================  ================
Figure                                          Run 012           Run 022
==============================================  ================  ================
Func setup at slow (ns)                         -0.022            +0.118
Shift output setup at slow (ns)                 -1.002            +1.008
Hold at fast, both modes (ns)                   +0.047            +0.049
Electrical, slow                                pass              pass
Clock-pin slew at typical (ps)                  pass              126.85
Port skew at slow (ns)                          -                 0.182
Clock insertion at slow (ns)                    -                 2.154 (mean)
Cell area (um2)                                 377,764           380,262
Placed cells                                    -                 19,410
Power, workload at typical (mW)                 15.035            15.129
``bench_block_cycles``                          1,788             1,788
IR drop, worst rail (%)                         0.067             0.067
DRC, LVS, antenna                               pass              pass
==============================================  ================  ================

The worst func setup path is still on the bank read data into the
aligner, now ``bank_rdata_a_i[94]`` to ``aligned[94]`` at +0.118 ns. The
scan edge budgets of the specification, section 8.6, leave +1.008 ns at
the east lockup latches in shift mode and +0.263 ns in func mode.

3 Tile slack attempts
=====================

Table 3.1 gives the three ECOs tried on the bank read path. Each ran on
the same kind of routed tile. The second is the stage of this run.

====================================  ===========  ===========  ============  ============  ==============
ECO                                   Run          Nets routed  Hold buffers  ECO setup     Sign-off setup
====================================  ===========  ===========  ============  ============  ==============
Sizing to 0.1 ns                      012          207          14            +0.103        -0.022
Read port buffers, sizing to 0.3 ns   022          507          110           +0.175        +0.118
Sizing to 0.3 ns alone                022 trial    338          14            +0.202        not run
====================================  ===========  ===========  ============  ============  ==============

Setup figures are in ns at slow. "Read port buffers" takes every bank read
input buffer over 0.25 ns of slew to sg13g2_buf_4 before the repair.

The third ECO ran as a trial on this run's routed tile (3 threads,
2,793 s), without the port buffer step, and was not taken to the final
stage or signed off. Its stage figure is 0.027 ns better than the second
ECO's, with 14 hold buffers instead of 110, but the final stage's antenna
repair and sign-off's extraction cost the second ECO 0.057 ns, so the
third may or may not pass.

4 Top
=====

4.1 First ECO
-------------

The top was placed, given its clock tree and routed at 7 threads:

========================  ===========  ============================
Top stage                 Time (s)     Setup at slow, hold at fast
========================  ===========  ============================
Clock tree                196          +0.004 ns, +0.036 ns
Routing                   1,951        -0.475 ns, +0.015 ns
ECO (commit 9f0e623)      783          -2.205 ns, +0.025 ns
========================  ===========  ============================

The clock stage matched its taps at 4.298 to 4.889 ns with 496 delay
cells. After routing, the worst path ran from a column 3 ``pick_b`` flop
through a chain of eleven placement buffers and a ``sg13g2_nand4_1`` into
0.132 pF, to tile 3's bank read input.

The ECO of commit 9f0e623 ended at -2.205 ns. Its new antenna diode step
looked for an existing diode within 10 um of each tile input, but the
route stage's diodes had been legalized up to 15 um away, so it added
1,416 diodes beside them and the ECO routed 3,263 nets again. One bank
read input net came back at 0.82 pF::

     3    0.820    5.155    3.107   10.722 ^ place31490/X (sg13g2_buf_1)
                   5.579    1.194   11.916 ^ u_tile0/bank_rdata_a_i[52] (fdmt_tile)

The final stage was stopped, commit d561d37 took the diode step out, and
the top was built again from its routed database with::

    make signoff-build-fdmt_top SIGNOFF_THREADS=14

4.2 Second ECO and final stage
------------------------------

At 14 threads:

========================  ===========  ============================
Top stage                 Time (s)     Setup at slow, hold at fast
========================  ===========  ============================
ECO (commit d561d37)      460          -0.001 ns, +0.038 ns
Final                     1,018        +0.005 ns, +0.041 ns
========================  ===========  ============================

The ECO sized 339 drivers for slew and capacitance, inserted 366 hold
buffers and routed 1,988 changed nets again. The final stage's antenna
repair took two rounds (111 nets, then 2) and left none.

4.3 Sign-off
------------

To set the pending rows from the final top rather than from run 012, the
clone ran ``signoff run signoff/fdmt_top.toml --only
slack,clocks,electrical,parasitics,antenna,levels -j 14`` into a folder of
its own. Commit c3bb669 wrote its figures into the rows, and the clone, at
that commit, ran ``make signoff-fdmt_top SIGNOFF_RECORD=1
SIGNOFF_THREADS=14`` from 03:44 UTC::

    SIGNOFF OPEN fdmt_top (not signed off): 26 passed;
    open: parasitics, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

Table 4.1 gives the top's figures against run 012.

==============================================  ================  ================
Figure                                          Run 012           Run 022
==============================================  ================  ================
Func setup at slow (ns)                         -0.528            -0.062
Func recovery at slow (ns)                      -0.223            pass
Shift hold at fast (ns)                         -0.238            +0.041
Slew, capacitance, fanout pins at slow          14, 28, 9         50, 19, 1
Clock pins over 150 ps at typical               20 (258.5 ps)     23 (192.26 ps)
Port skew at slow, func (ns)                    0.520             0.219
Insertion through the hierarchy (ns)            4.221 to 5.992    4.036 to 4.897
Skew through the hierarchy (ns)                 1.771             0.860
Tile models against flat timing (ns)            0.650             0.237
Antenna nets                                    0                 0
Levels                                          open              pass
DRC violations, main rules                      0                 0
Static IR drop, worst rail (%)                  0.128             0.089
Power, workload at typical (mW)                 234.8             226.1
==============================================  ================  ================

The only setup miss runs from the ``out_ready`` port, within its input
budget, through the output register's load enable into ``out_data[52]``
(-0.062 ns at slow). The electrical misses are the bank read pick gates,
``sg13g2_nand4_1`` with no stronger size, driving long wires to their
buffers (worst 3.761 ns at ``place32202/A``), and bank read word flops at
up to 323.8 fF. The ECO sizes on extracted wires, but buffers on
estimates, so these remain. The clock-pin slew misses are leaves of the
column 2 bank read word flops.

5 Own checks and views
======================

``make own-checks`` ran at commit c3bb669 while the top's sign-off ran,
and 11 of its 12 checks passed:

==========================  ========  ==============================================
Check                       Result    Figure
==========================  ========  ==============================================
own-outline                 pass      58.22% at placement
own-floorplan-fdmt_tile     pass      chains and pins of the placed tile
own-floorplan-fdmt_top      pass      40 macros, 4 tiles abutted on the north edge
own-hold-fdmt_tile          pass      2.90% of the standard-cell area
own-hold-fdmt_top           pass      3.80%
own-clock-fdmt_tile         pass      1.956 to 2.275 ns, skew 0.319 ns
own-abutment                pass      360 nets joined by touching tile pins
own-clock-fdmt_top          fail      4.036 to 4.897 ns, skew 0.860 ns against 0.8 ns
own-flat                    pass      0.237 ns at u_tile2/cfg_valid_o against 0.255 ns
own-scan-fdmt_tile          pass      4 chains of 826
own-scan-fdmt_top           pass      8 chains, 3,305 and 1,560 to 1,561 flops
own-four-state              pass      3 of 3 runs
==========================  ========  ==============================================

``make views NUM_THREADS=2`` then wrote every hand-off view of both levels
from the final databases, with no stage rebuilt.

The earliest sinks of the hierarchy are column 3's corner-turn writer
flops (4.036 ns) and the latest the collector's entry flops (4.897 ns),
behind their clock gates. The clock stage had estimated 4.298 to
4.889 ns.

6 Cell classes
==============

``make cell-classes`` on the final databases:

==========  =======  =======  =======  ========  ======  =============  ==============  =======
Level       Cells    Flops    Logic    Buffers   Ties    Hold (area)    Clock (area)    Diodes
==========  =======  =======  =======  ========  ======  =============  ==============  =======
fdmt_top    33,929   6,247    11,050   9,364     2,639   1,707 (3.91%)  2,918 (9.38%)   3,869
fdmt_tile   19,233   3,304    8,090    4,100     1,882   677 (2.91%)    1,176 (10.04%)  177
==========  =======  =======  =======  ========  ======  =============  ==============  =======

Cells are standard cells without diodes and fill; each level also holds 4
lockup latches. With the diodes, sign-off counts 19,410 placed cells in a
tile and 37,798 in the top, 115,438 for the subsystem against
the statement of work's 69,000. Its synthesized count over all levels
(``all_levels_cells``) is 68,083.

7 Not checked
=============

- The top's sign-off ran once, with the pending rows set from its partial
  run; the make command's own top sign-off did not run, since the first
  ECO was stopped.
- The third tile ECO was not taken to the final stage or signed off.
- The kit's extra DRC rules and density were not run on either level.
- The reset bench weaknesses RS2 and RS3 of the design review record still
  stand.
