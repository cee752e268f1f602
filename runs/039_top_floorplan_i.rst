.. ---------------------------------------------------------------------------
.. 039_top_floorplan_i.rst
.. Mended register port on the 14.67 mm2 top, stopped after the ECO
.. ---------------------------------------------------------------------------

==================================================================
Run 039: Mended Register Port on the 14.67 mm2 Top, Stopped at ECO
==================================================================

1 Run
=====

Run 039 was started as the release run of commit 801bb44, the mended
register port (holding registers loaded only outside the configuration
reset) on the 14.67 mm2 floorplan of run 037 (candidate i). A clean clone
of 801bb44 beside the locked files, with an empty build folder, ran::

    make -j2 signoff SIGNOFF_RECORD=1 SIGNOFF_THREADS=12

from 16:01:51 UTC on 27 December. The tile's stages had been built at
12 threads from an empty folder in the main checkout at commit 1ffd7a0,
whose tile inputs are the same files as 801bb44's, and that folder was
copied into the clone first. make found every tile stage and view up to
date. The run was stopped at 16:51 during the top's final stage, after
the ECO had ended 1.43 ns short of setup.

2 Tile
======

The tile's sign-off figures equal release 1.2's (run 035): setup
+0.1636 ns, hold +0.0342 ns, cell area 383,219 um2, 14.937 mW and 1.2197 m
of wire. ``signoff run --release`` on the tile in the clone::

    SIGNOFF PASS fdmt_tile: 28 passed; not applicable: frozen, macros,
    rebuilt, levels, faults, record
    SIGNOFF PASS fdmt_tile: 29 passed; not applicable: frozen, macros,
    rebuilt, levels, faults

The first line is the release command's run (``--record``), the second
the ``--release`` run.

3 Top
=====

Table 3.1 gives the top's stages at 12 threads, from the flow's reports,
setup at slow and hold at fast.

=================  ========  =====================  ====================================
Stage              Time (s)  Setup / hold (ns)      Note
=================  ========  =====================  ====================================
Placement          408       -0.700 / -0.898        before the tree
Clock tree         163       -0.018 / +0.019
Global route       -         -0.149 / +0.012        0 overflows, 2,215 partition diodes
Routing            1,236     -                      0 violations after detailed routing
ECO, extracted     -         -2.538 / -0.104        before the ECO's edits
ECO                914       -1.426 / -0.009        68 endpoints short, all ``out_data``
=================  ========  =====================  ====================================

The scan stitcher put chain 6's second lockup latch after
``u_cfg_reset.stage2`` and chain 7's after ``reg_rdata[2]``, so no chain
ends a clock's run on a synchronizer's first stage (commit 70013ac).

The ECO's first round sized 719 drivers over a limit on the extracted
wires, and its setup repair took the worst path from -1.817 to -0.610 ns
on estimated wires for the changed nets. Once those nets were routed
again, the second round read -1.482 ns and ended at -1.382 ns by sizing
and pin swaps; buffering failed on every driver of the path
(RSZ-0075). The worst path at the ECO's end::

    Startpoint: out_ready (input port clocked by clk)
    Endpoint: out_data[59]$_DFFE_PP_
         0.690    0.090    0.299   10.175 ^ place32585/X (sg13g2_buf_16)
         0.024    0.215    1.201   11.376 v _17941_/Y (sg13g2_inv_8)
         0.090    1.233    1.020   13.519 v _18178_/Y (sg13g2_nand3_1)
                                   -1.426   slack (VIOLATED)

The out_ready enable runs from the east pin through nine cells at x =
5034 to 3608 um and back to 3951 um, and the 64 output registers with
their load muxes lie from x = 3720 to 5023 um in the 180 um logic
channel. The net of ``place32585`` has sinks within 564 um of its driver
and 1,239 um of routed wire. The same paths had +0.04 ns at global
routing, on estimated wires.

4 Decision
==========

The out_ready paths of the 14.67 mm2 top have no margin on estimated
wires, and the detailed routes in its logic channel cost them 1.4 ns
that sizing could not recover. The ECO's reports time the inputs from
the reference register that their session chose, and a session that
reads the extraction before the constraints, as sign-off does, read
run 040's ECO database 0.44 ns better on these paths, so this run's
figure may be pessimistic by about that much. It was not read that way,
since the stage had stopped. Release 1.2's stack (16.03 mm2 on this
netlist) met the same paths in runs 028, 031 and 035. Commit e3585b4
returns the top to that stack, and runs 040 to 042 build the release on
it (``runs/042_release.rst``). No sign-off ran on this run's top, and
its final stage did not end.
