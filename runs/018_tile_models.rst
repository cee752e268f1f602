.. ---------------------------------------------------------------------------
.. 018_tile_models.rst
.. Tile models against flat timing, traced and fixed
.. ---------------------------------------------------------------------------

==================================================
Run 018: Tile Models against Flat Timing
==================================================

1 Run
=====

Run 012's own check ``own-flat`` failed: the tile's Liberty models read
up to 0.650 ns more setup slack than flat extracted timing, on 1,192 tile
pins over the 0.255 ns limit, all on the optimistic side. This run traced
one bank read data pin and one scan input through both views on run
012's databases (top ``8_final.v`` with its corner SPEFs, tile
``8_final.v`` with ``fdmt_tile_slow.spef`` read at each tile instance),
fixed the model generation, wrote the tile's views again from run 012's
tile database and timed the same top netlist and SPEF with them. The top
was not routed again.

The traces ran in ``sta`` at slow with the top's functional SDC (5%
derates on cell and net delays, 255 ps setup uncertainty, propagated
clocks), loaded as ``scripts/flat_timing.tcl`` loads them, and with
``report_checks -through PIN -format full_clock_expanded``. The tile
alone was timed in ``sta`` on its netlist, SPEF and functional SDC
without the port environment.

2 Bank read data path
=====================

The worst path through ``u_tile0/bank_rdata_a_i[103]`` starts at a
column 0 bank read word flop, passes the bank mux and ends at the
aligner flop ``aligned[103]``. Table 1 follows its rising data stage by
stage at slow.

==========================================================  ==========  ==========
Stage                                                       Flat (ns)   Model (ns)
==========================================================  ==========  ==========
Launch clock at ``read_word[39]/CLK``                       5.465       5.465
``read_word[39]`` clock to Q, 256 fF                        1.416       1.416
``place33929`` (buf_2, 412 fF) and the bank mux              2.074       2.074
Driver ``place31932`` (buf_1, 248 fF, out slew 1.562)        1.165       1.166
Top wire ``net31932`` to the tile pin                       0.145       0.144
Arrival at the tile pin (slew 1.581 ns)                     10.266      10.265
``hold10054`` (dlygate4sd3_1) at 1.581 ns input slew        1.143       in the arc
Five more stages to ``aligned[103]/D``                      1.345       in the arc
Capture clock at ``u_tile0/clk`` (slew 0.072 ns)            10.675      10.675
Tile insertion to ``aligned[103]/CLK``, early               2.103       in the arc
Setup time of ``aligned[103]``                              0.370       in the arc
Check at the pin, data minus insertion plus setup           0.754       0.131
Uncertainty, clock reconvergence                            -0.255,     -0.255,
                                                            +0.151      +0.151
Slack                                                       -0.449      +0.175
==========================================================  ==========  ==========

Up to the tile pin the two views agree within 1 ps, and both use the
corner's SPEF (capacitance scaled by 1.12 at slow). The whole
disagreement lies in the model's setup arc, 0.131 ns against 0.754 ns.
The tile timed alone gives the arc exactly at zero input slew and with
no derate. Table 2 shows what each condition adds.

==========  ===========  ==================
Derates     Input slew   Setup check (ns)
==========  ===========  ==================
off         ideal        0.131 (the model)
on          ideal        0.336
off         1.58 ns      0.567
on          1.58 ns      0.794
==========  ===========  ==================

3 Cause
=======

``write_timing_model`` sets the SDC's derates aside while it times the
block, and drives each input with an ideal slew, so every setup and
hold arc is a scalar with neither on-chip variation nor the input's
slew. The top derates cell and net delays only (``set_timing_derate
-cell_delay`` and ``-net_delay``), which never reach a check arc. At
this pin the missing derate costs 0.205 ns (5% late on the 2.49 ns of
tile data and 5% early on the 2.10 ns insertion), and the slew costs
0.458 ns, because the buf_1 at the top drives the pin at 1.58 ns and
the first tile cell is a hold delay cell. The remaining 0.040 ns is the
tile's clock insertion, which the model takes at an ideal clock slew
(2.064 ns against 2.103 ns behind the 0.072 ns slew at ``u_tile0/clk``),
and it makes the model pessimistic.

The clock-to-output and combinational arcs are cell delays at the top
and get its derates, so they were not at fault.

4 Fix
=====

``flow/lib/views.tcl`` now times every input's checks again after
``write_timing_model``, in the same one-corner session with the derates
on. Each input gets an input delay from a virtual clock of the core
clock's waveform, one edge of the data at a time, at input slews of
0.02, 0.2, 0.6, 1.2 and 2.4 ns. The worst check of each clock edge
replaces the model's scalar arc with a table over
``constrained_pin_transition``. The step fails when a pin that had a
check finds none. Timed alone with the derates off and an ideal slew,
the pin gives the old scalar values (0.131 and 0.194 ns for rising and
falling data).

The three views were written by ``make BLOCK=fdmt_tile
BUILD_DIR=build/fdmt_tile NUM_THREADS=2 views`` in 137, 130 and 131 s,
with 412 inputs each. The fast view keeps its fast delays: the
``scan_out[1]`` clock-to-output arc reads 2.734, 1.739 and 1.159 ns at
1 fF at slow, typical and fast, and the ``bank_rdata_a_i[103]`` setup
check at 0.02 ns of slew reads 0.348, 0.130 and 0.015 ns.

5 Results
=========

``scripts/flat_timing.tcl`` ran with the environment of ``make
own-flat``, ``OWN_CHECKS_THREADS=2`` and ``FLAT_JOBS=2``, and its work
folder ``build/own_checks/flat_timing_018``. Table 3 compares it with
run 012.

==============================================  ===============  ===============
Figure                                          Run 012          Run 018
==============================================  ===============  ===============
Worst disagreement, setup at slow               0.650 ns         0.235 ns
Pins over 0.255 ns                              1,192            0
Worst disagreement, hold at fast                0.180 ns         0.085 ns
``u_tile0/bank_rdata_a_i[103]``, flat / model   -0.449 / +0.175  -0.449 / -0.485
``u_tile3/scan_in[1]``, flat / model            -0.546 / -0.381  -0.546 / -0.701
==============================================  ===============  ===============

The check passes::

    flat_timing: worst disagreement 0.235 ns at u_tile2/cfg_valid_o
    flat_timing: PASS worst disagreement 0.235 ns at u_tile2/cfg_valid_o, within 0.255 ns

The bank, corner-turn, control and reset inputs now agree within 0.040
ns at slow, with the model on the pessimistic side, and the outputs
driven to the top within 0.064 ns on the optimistic side. Hold at fast
agrees within 0.085 ns everywhere. The worst 0.235 ns of setup is on the
abutted pins between tiles (section 6).

Tile 0's scan inputs and tile 3's scan outputs meet the top's own scan
ports, whose budgets count from the mean clock arrival. The flat session
takes that mean over the tiles' flops as well (4.965 ns at slow) and the
model session over the top's flops alone (5.129 ns), so these pins read
about 0.21 ns apart, 0.164 ns of it from the reference alone. The model
session's reference is the one that sign-off uses.

6 Scan path between tiles
=========================

The top's func setup shows tile 2's scan output into tile 3's scan input
at -0.381 ns through the models. Flat timing confirms the miss and reads
it worse, -0.546 ns. The path leaves tile 2's lockup latch
``scan_lockup1`` on the falling edge, so it has half a period, and with
the derates tile 2's clock pin is 0.46 ns later than tile 3's. In tile 3 it passes four
dlygate4sd3_1 hold cells and a buffer, 2.98 ns in all, before the
scan data pin of ``word_q[2]``. They are the tile's hold repair on the
west edge, whose minimum input delay is -0.8 ns. The miss is real and is
not a fault of the models.

On the abutted nets the flat run itself is short of parasitics. Such a
net has no wire at the top, and the two tile SPEFs read at their
instances are not joined, so ``u_tile2/output9458`` drives 1.4 fF (the
hold cell's pin alone) where the model's pin carries 21.6 fF. Tile 2's
clock-to-output therefore reads 2.795 ns flat and 2.970 ns through the
model. This accounts for most of the disagreement left on the chain,
configuration and scan pins (up to 0.235 ns), where the flat side is the
optimistic one.

7 Not done
==========

The top was neither placed nor routed again on the new views, and the
sign-off command was not run; its func setup at slow will now read the
model checks above. The intermediate views of ``flow/lib/abstract.tcl``
still carry the scalar checks. The flat run does not join the tile SPEFs
across the 360 abutted nets, and the models take the tile's clock
insertion at an ideal clock slew. The scan input hold cells and the
tile-to-tile clock skew of section 6 are left open, and so is the port
budget reference of section 5, which differs between the flat and the
model sessions of the check.
