.. ---------------------------------------------------------------------------
.. 038_top_floorplan_trial.rst
.. Trial of the top's 14.67 mm2 floorplan to GDS
.. ---------------------------------------------------------------------------

======================================================
Run 038: Trial of the Top's 14.67 mm2 Floorplan to GDS
======================================================

1 Run
=====

Run 038 builds floorplan i of the study (run 037) through clock tree
synthesis, routing, ECO and final stages, on release 1.2's tile (run
035's tile folder, whose views were used unchanged). Its placement and
clock tree are the study's own stages of i, at 4 threads. A copy of that
build folder then ran the later stages from the study's clone of the
flow, whose floorplan settings are those of commit 78fbd4a::

    make BLOCK=fdmt_top BUILD_DIR=build/fdmt_top TILE_VIEW_STAGE=8_final NUM_THREADS=6 final gds
    make BLOCK=fdmt_top BUILD_DIR=build/fdmt_top TILE_VIEW_STAGE=8_final NUM_THREADS=12 final gds

The first command was stopped once the routing stage had ended, to run
the ECO and final stages at 12 threads. The checks of sections 3 and 4
ran from a checkout of main with its build folder linked to the trial's.
This is a trial, not a build of one commit from an empty folder.

Table 1.1 gives the stage times and figures from the flow's reports, at
slow for setup and at fast for hold, beside release 1.2 (run 035, all
stages at 12 threads).

=======================  ==========  ========================  ========================
Stage                    Threads     Run 038                   Run 035
=======================  ==========  ========================  ========================
Placement                4           220 s, setup +0.243 ns    466 s
Clock tree               4           172 s                     191 s
Routing                  6           2,828 s                   1,658 s
  at global route                    -0.011 / +0.040 ns,       -0.281 / +0.011 ns,
                                     152 overflows             0 overflows
  detailed routing                   0 violations              0 violations
ECO                      12          977 s, +0.063 / -0.050    1,153 s, +0.065 / +0.049
Final                    12          2,322 s, +0.065 / +0.050                3,045 s, +0.067 / +0.050
=======================  ==========  ========================  ========================

The ECO's first round inserted 74 hold buffers, and its clock window
step padded 151 sinks (FLW-0064, 4.190 to 4.930 ns without derates). Its
report ends at hold -0.050 ns at fast, on a scan path of the collector
(``u_collector.entry[3017]`` to ``entry[2953]``, SCD), after the window
pads had delayed the capture clock; the final stage's passes brought it
back to +0.050 ns. The final stage's antenna repair took 129 nets, then
2, then none. Its first sizing pass found 14 drivers over a limit and
setup +0.073 ns, padded 136 sinks ahead of the window and routed 250
nets again; the second found 3 drivers and setup +0.065 ns, padded 9
more (FLW-0070: window 0.754 ns, over the step's 0.740 ns target after
two rounds) and routed 23 nets. The final cell area is 735,578 um2
(run 035: 748,369 um2).

2 Floorplan
===========

The top is 5060.16 x 2899.26 um (14.67 mm2), against 5060.16 x
3171.42 um (16.05 mm2) in release 1.2. Its SRAMs are centred in their
columns between two vertical channels of 215.52 um, its pin channels
are 130, 110, 100 and 90 um from slot 0 south, the logic channel 180 um,
the back gaps 10 um and the north and south margins 3.78 um
(specification, section 7, Table 7.1). ``runs/038_top_units.png`` shows
the routed top by unit. ``make own-floorplan-fdmt_top`` passes on the
placed top (57.7% at placement, die 14,670,719 um2 within the check's
14,700,000).

3 Sign-off
==========

``signoff run signoff/fdmt_top.toml -j 9`` ran on the trial's final
database and GDS, with main's sign-off configuration (the die area goal
included) and ``tb/pending``, and with release 1.2's tile sign-off report
in the build folder for the check of levels. Table 3.1 gives its
results beside release 1.2's.

The command ended in SIGNOFF FAIL: 27 checks passed, ``crossings``,
``clocks`` and ``record`` failed, and ``goals`` stayed open on its
``tb/pending`` row. The record check failed on the figures that the new
outline moves (die and core area, wire length) and on 1,064 excepted
endpoints against 1,076; a release run records them again.

=============================  ==============================  ==============================
Figure                         Run 038                         Run 035
=============================  ==============================  ==============================
Die                            5060.16 x 2899.26 um,           5060.16 x 3171.42 um,
                               14,670,719 um2                  16,047,893 um2
Setup, func, slow              +0.065 ns                       +0.067 ns
Setup, shift, slow             +11.977 ns                      +12.091 ns
Hold, every mode and corner    +0.050 ns at fast               +0.050 ns at fast
Clock pins at typical          156.91 ps, 1 of 6,251 over      114.71 ps, 0 over
Port skew at slow, func/shift  0.208 / 0.499 ns                0.186 / 0.525 ns
Electrical, parasitics         pass                            pass
DRC (590 main rules), LVS      0 violations, pass              0 violations, pass
Routing, antenna               pass                            pass
Static IR drop                 0.109%                          0.090%
Power, workload at typical     226.7 mW                        228.8 mW
Placed cells, cell area        37,943, 735,578 um2             38,505, 748,369 um2
Wire length                    9.159 m                         9.713 m
Excepted endpoints             1,064                           1,076
=============================  ==============================  ==============================

Two design checks failed, both on the new layout:

- ``crossings``: stage 1 of the register port's acknowledge synchronizer
  (``u_reg_port.u_acknowledge_sync.stage1``) fed the lockup latch
  ``scan_lockup6_1`` besides its second stage. The scan stitcher had
  made it the last ``cfg_clk`` flop of chain 6, where the chain changes
  clock. It kept first stages off the end of a chain only. Commit
  70013ac keeps them off the end of each clock's run too; on the trial's
  placement the latch then follows ``u_reg_port.acknowledge_seen``.
- ``clocks``: one clock pin at 156.91 ps at typical, against 150 ps,
  ``g_column[3].u_ct_sram.read_pending`` in both modes. Its leaf, a
  buf_16 of the tree, sits 560 um east of it beside four output
  registers, and the final stage's antenna repair put two diodes on that
  leaf after the ECO's clock leaf step. Commit 70013ac runs the leaf step
  in each of the final stage's sizing passes as well. Run as a third
  pass on a copy of the trial's final database, it gave that pin and four
  others a buf_8 leaf of their own (FLW-0122) and routed 19 nets again;
  that database was not judged.

4 Own checks
============

The own checks ran from the same checkout on the trial's build. Table 4.1
gives them beside release 1.2's.

=============================  ===================================  ===================================
Check                          Run 038                              Run 035
=============================  ===================================  ===================================
own-floorplan-fdmt_top         pass, 57.7%, 14,670,719 um2          pass (release 1.2's settings)
own-clock-fdmt_top             pass, 4.219 to 4.961 ns, skew        pass, 4.119 to 4.909 ns, skew
                               0.742 ns                             0.790 ns
own-hold-fdmt_top              pass, 3.09%                          pass, 3.48%
own-abutment                   pass, 360 nets                       pass, 360 nets
own-flat                       pass, 0.153 ns at                    pass, 0.060 ns at
                               ``u_tile0/scan_in[3]``               ``u_tile1/bank_addr_o[6]``
own-top-model                  pass, 0.052, 0.029 and 0.020 ns      pass when run alone, 0.040, 0.022
                               (``in_data[11]``)                    and 0.012 ns
own-scan-fdmt_top              pass, chains 0 to 7                  pass
own-antenna-gds-fdmt_top       fail, 26 gate shapes over 200, 48    pass, 28 gate shapes, worst 218.33
                               markers over 220, worst 239.23
=============================  ===================================  ===================================

The GDS antenna check's worst gate shapes lie inside the corner-turn
SRAMs of columns 0 and 3, about 50 um south of their pin edge (at
4352.0, 2187.6 um and 678.0, 2182.9 um), at ratios of 236 to 239 on
Metal2 to TopMetal2, beside the SRAMs' address pins 4 and 5. In the
trial, ``B_ADDR[4]`` and ``B_ADDR[5]`` of both corner turns are driven
straight by the tile's ``ct_addr_o`` pins over about 183 um, with no cell
and no diode between them; in release 1.2 the corner turns sat at the
west of their columns and a buffer beside each SRAM drove those pins
over 13 to 36 um. The partition pin diodes of the routing stage went
only beside standard cells that a tile drives. Commit ab49a97 puts one
beside each macro input that a tile drives directly. On the trial's clock
tree database it placed 40 more diodes (2,230 against 2,190), all legal;
it has not run through routing and the GDS check.

5 Not run or still open
=======================

- The die area goal of at most 14.0 mm2 is not met (run 037) and stands
  in ``tb/pending``.
- This is a trial on release 1.2's tile with stages run at different
  thread counts; the release run builds both levels from one commit at
  12 threads.
- The two fixes of commit 70013ac have run on the trial's databases
  only as described in section 3; no build has run them from placement.
- The GDS antenna check fails at the corner-turn SRAMs' pins. The fix
  of commit ab49a97 has not run through routing and the GDS check.
- The tile was not rebuilt, and the top's views were written for
  ``own-top-model`` only.
