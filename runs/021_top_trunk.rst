.. ---------------------------------------------------------------------------
.. 021_top_trunk.rst
.. Trunk stage spacing trials on the placed top
.. ---------------------------------------------------------------------------

==============================================
Run 021: Trunk Stage Spacing on the Placed Top
==============================================

1 Run
=====

The window of the top's clock ends late because the trunk's east end sets
the target and every other region is padded up to it. Run 021 tried the
spacing of the trunk stages, the one parameter of the trunk that the
stage's trials had not varied.

The top was synthesized and placed at commit b695836 on the views of the
tile's placement, with 3 threads. The tile's placed views model its clock
pin as the whole unbuffered clock net (3.64 pF at slow), which delayed the
tile taps by about 0.9 ns in a first trial, so every trial below read the
views of the tile's clock-tree stage instead (0.0185 pF), from the tile
build of run 022. Each trial opened the placed top, sourced the stage's
``clock.tcl`` with ``trunk_step_um`` changed, legalized and estimated the
placement parasitics, at 1 thread. Arrivals are read at slow at every sink
of the ``clk`` tree, a tile's flops being its clock pin plus 1.955 to
2.279 ns. No trial ran timing repair or routing.

2 Results
=========

Table 2.1 gives the window of each trial: the stage's own estimate
(FLW-0066, before legalization) and the window read after legalization.

=====================================  =================  =================  ========  ==========  ===========
Trial                                  FLW-0066 (ns)      Legalized (ns)     Skew      Sinks late  Delay cells
=====================================  =================  =================  ========  ==========  ===========
Two trunks, stage every 600 um         4.652 to 5.269     4.690 to 5.612     0.922     2,477       551
Two trunks, stage every 1200 um        4.206 to 4.872     4.271 to 5.103     0.832     4           581
Two trunks, stage every 1800 um        4.493 to 5.109     4.538 to 5.425     0.887     566         578
1200 um, legalized rounds              4.248 to 4.920     4.248 to 4.920     0.672     0           505
One trunk, stage at each column        4.277 to 4.907     4.309 to 5.409     1.100     141         589
One trunk, legalized rounds            4.294 to 4.935     4.294 to 4.935     0.641     0           512
=====================================  =================  =================  ========  ==========  ===========

"Sinks late" counts the 6,206 sinks that arrive after 5.1 ns. In every
trial 8 clock pins exceed 150 ps at slow, worst 0.156 ns, from the same
local trees. The clock net repair puts repeaters in each segment over
600 um, so the 1200 um trunk has two repeaters between stages:

::

     2    0.11    0.06    0.18    0.28 ^ wire39219/X (sg13g2_buf_16)
     1    0.03    0.04    0.15    0.43 ^ clktrunk_tile_039214/X (sg13g2_buf_16)
     2    0.12    0.06    0.13    0.56 ^ wire39268/X (sg13g2_buf_16)
     1    0.10    0.06    0.17    0.73 ^ wire39267/X (sg13g2_buf_16)
     1    0.03    0.04    0.15    0.88 ^ clktrunk_tile_139213/X (sg13g2_buf_16)

The latest sinks of the 1200 um trial are collector entry flops (up to
5.103 ns, median 4.735 ns), behind their clock gates. The stage matched its
taps on cells that it legalized only afterwards, and the legalization moved
the late end by 0.23 to 0.50 ns. With every matching round legalized before
it is measured, the window after the stage is the one the matching saw.
One trunk with a stage at the middle of each column, which drives that
column's tile tap, channel taps and spine, gave nearly the same window as
two trunks at 1200 um and a smaller skew, and shares each column's clock
path up to its stage. Commit 76d3d14 built the trunks at 1200 um, and
commit 34a3f42 replaces them with the one trunk and legalized rounds, which
run 022 builds. The last row is the committed script, run as a trial.

3 Clock-tree stage
==================

The committed script then ran as the top's clock-tree stage (``make
BLOCK=fdmt_top TILE_VIEW_STAGE=5_cts cts`` at commit 311f28e, 3 threads),
with the stage's timing repair. It shared 1,389 ties among 5,863 flop pins,
built 43 taps, split 64 clock roots over the fanout of 8 and matched the
taps in legalized rounds:

::

    [INFO FLW-0066] clock window 4.300 to 4.848 ns with 507 tap delay cells
    [INFO FLW-0064] cfg_clk flops 0.055 ns before the median clk flop with 6 delay cells

After timing repair the top's own sinks read 4.300 to 4.850 ns at slow on
placement estimates, and the tiles' clock pins 2.417 to 2.529 ns, which
with the tile's 1.955 to 2.279 ns puts the tiles' flops at 4.372 to
4.808 ns. The stage reports +0.025 ns of setup at slow and +0.017 ns of
hold at fast (run 020's clock-tree stage: -0.023 ns of setup).

4 Collector clock gates
=======================

Run 020's worst func setup path ends at the enable of a collector entry
gate. The 1200 um trial, before any timing repair, shows why this path
is short of time:

::

     0.03    0.00    2.43 ^ u_tile3/clk (fdmt_tile)
     1.24    3.71    6.14 ^ u_tile3/chain_valid_o (fdmt_tile)
     ...
     1.78    1.49   10.65 ^ _23257_/Y (sg13g2_nor2_1)
     0.05    0.00   11.96 ^ u_collector.g_entry[45].u_entry_gate.u_cell/CLK
                   -0.52   11.21   library setup time

The gate's clock pin arrives at 3.45 ns, about 1.3 ns before the flops it
gates (the subtree of one gate spans its 64 entry flops), and
``sg13g2_slgcp_1`` asks 0.52 ns of setup at slow. The tile's
``chain_valid_o`` arc is 3.71 ns from the tile's clock pin, with a
1.24 ns edge into 0.2 pF of top wire. The top's share of the path is
therefore about 2.7 ns for the pointer compare, the full flag and the
wire from tile 3. Repair reached -0.395 ns in run 020. Not tried here.

5 Not checked
==============

Routing, timing repair and sign-off of the 1200 um trunk are left to run
022. The skew of 0.832 ns exceeds the 0.8 ns target on these estimates.
