.. ---------------------------------------------------------------------------
.. 006_top_trial.rst
.. First routed top and its first sign-off run
.. ---------------------------------------------------------------------------

=======================================
Run 006: First Routed Top, Trial Views
=======================================

1 Run
=====

The top was rebuilt from its RTL on the views of run 004's routed tile
(``TILE_VIEW_STAGE=8_final``) in a scratch copy of the repository at
commit 849c9a7, at 6 threads::

    make BLOCK=fdmt_top NUM_THREADS=6 TILE_VIEW_STAGE=8_final final gds
    signoff run signoff/fdmt_top.toml -j 4

It is the first top to reach a routed database, a GDS and a whole
``signoff run``. The sign-off run was not recorded in ``runs/signoff.csv``,
and its pending rows were those of run 005, so every check that passed
reported its row as one to remove. Run 008 repeats the top with the fixes
that this run called for.

2 Routing
=========

Table 2.1 gives the routing stage's steps, from the times that the flow
now writes into its log.

=================================  ========  ==========================================
Step                               Minutes   Result
=================================  ========  ==========================================
Global routing, 10 rounds          3         236 overflows (Metal3 and Metal5, 1 or 2 a cell)
Setup repair                       1         -0.889 ns, tile 3's scan_out to the ports
Hold repair                        9         -0.631 ns to -0.048 ns
Incremental routing                0.1
Antenna repair at global route     0.7       1,053 violations, 589 jumpers, 1,285 diodes, 0 left
Detailed routing, 20 rounds        17        21,472 violations to 4
=================================  ========  ==========================================

The antenna repair keeps the block's congestion allowance. Without it, in
run 005, each diode's reroute ran its full rip-up rounds against the
remaining overflow, and the step had not ended after 25 minutes. The
routing stage took 33 minutes in all.

3 ECO and antennas
==================

The ECO read setup -1.806 ns and hold -0.154 ns on the extracted wires.
Hold repair added 42 buffers. Setup repair resized 85 cells and reached
-1.216 ns, on a bank read word select into tile 0: a four-input NAND
drives 0.36 pF to the tile pin, with 6.4 ns of slew at slow. The
legalizer moved cells freely, so 2,976 nets were routed again. The final
stage found 105 antenna nets on the detailed wires, and two rounds of
diodes left none. Four shorts of one net to the supply stayed (Section 4).

4 Sign-off
==========

Table 4.1 gives the verdict of each check that ended. The run was stopped
in its DRC check after 95 minutes, to give the cores to run 008, so it has
no final verdict and no DRC result.

================  ======================================================================
Check             Result
================  ======================================================================
design, size      pass
structure         one allow-list entry (the lockup latches) matched nothing at the top
equiv, rtl        pass, with scan_en at 0 and the scan outputs left out
bench, coverage   pass
crossings         pass
antenna           pass (tile inputs not checked, for want of gate area in the tile LEF)
grid, placement   pass
power, ir         pass
parasitics        360 nets without parasitics: the abutted tile-to-tile nets
electrical        1,206 slew, 292 capacitance and 68 fanout misses at slow
slack             setup -1.216 ns, output setup -0.580 ns (tile 3's scan_out), recovery -0.006 ns
gatesim           final netlist 48 of 48 runs, synthesized netlist 36 of 48
corners           pass
constrained, sdc  pass
exceptions        pass
clocks            7 clock pins over 150 ps at typical, worst 555.9 ps
routing           one net shorted to VDD and VSS on Metal4 beside a corner-turn SRAM
macros            pass
lvs               the short above; the tile is not yet signed off by its own run
================  ======================================================================

The gate simulation of the synthesized netlist failed the twelve runs
that start from random flop values under seed 1. The top's reset
synchronizer started at 0 in those runs, so the tiles' reset never fell,
and the two-state simulator never cleared tile 1's chain queue, whose
random count tripped the queue-depth assertion at the first clock. The
final netlist names the synchronizer's flops differently, draws other
start values and passes. The assertion now waits for the reset release
(commit 05b8625). The change touches the check alone, and the tile's
synthesized netlist is identical byte for byte, so the frozen RTL's
netlists stand.

The parasitics check counts every net without a wire. At the top, the 360
nets between neighbouring tiles have none, since the tiles' mirrored pins
touch. The project's own check ``make own-abutment`` shows that each such
net is two touching tile pins and that every other signal net has a wire
(360 nets on this database). It failed on a copy with tile 1 moved one
site west (120 nets, generator ``tests/own_checks/bad_abutment.tcl``).
