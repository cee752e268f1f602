.. ---------------------------------------------------------------------------
.. 037_floorplan_study.rst
.. Floorplan study of the top at global routing
.. ---------------------------------------------------------------------------

=====================================================
Run 037: Floorplan Study of the Top at Global Routing
=====================================================

1 Runs
======

Release 1.2's top is 5060.16 x 3171.42 um (16.048 mm2). The four abutted
tiles and the two side strips fix the width, so a smaller die must come
out of the stack under the tiles. Its macros take 2,230.55 um of the
height (a tile, a corner turn and eight bank SRAMs). The rest was a
logic channel of 242 um, sized from its cells at a density of 0.30, four
pin channels of 140 um, four back gaps of 20 um, a 10 um halo at the
bottom and two margins of 22.68 um.

Every candidate below started from release 1.2's synthesized top
(``1_synth.odb``) and the tile of release 1.2 (run 035), whose views were
used unchanged. Each ran in a clone of the flow with its own settings and
build folder, at 4 threads::

    make BLOCK=fdmt_top BUILD_DIR=build/fdmt_top TILE_VIEW_STAGE=8_final NUM_THREADS=4 cts
    ROUTE_GLOBAL_ONLY=1 make BLOCK=fdmt_top BUILD_DIR=build/fdmt_top TILE_VIEW_STAGE=8_final NUM_THREADS=4 route

``ROUTE_GLOBAL_ONLY`` ends the routing stage after its global routing,
repair and antenna steps, runs ``flow/fdmt_top/study.tcl`` (guides, macro
outlines and the worst bank paths with their global route lengths) and
saves ``6_global_route.odb``. The global router runs up to 30 rounds
against overflow, as in a release. Where a candidate was stopped early,
the table says so.

2 Where the wires run
=====================

``flow/lib/band_usage.py`` sums the routed wire of release 1.2's final
DEF in 20 um bands across the die. Table 2.1 gives the peak usage of the
horizontal layers in each channel, as a share of the layer's tracks over
the whole die width. Over the SRAMs Metal3 and Metal5 carry almost
nothing (under 0.5%), and Metal2 and Metal4 are blocked there, so every
bus of a column turns into its pin channel or the logic channel and runs
to the vertical channel at the column's east side.

.. list-table:: Table 2.1: Peak horizontal usage of release 1.2's channels (run 035)
   :header-rows: 1

   * - Channel
     - Height
     - Metal3
     - Metal5
   * - Logic channel
     - 242 um
     - 56.1%
     - 41.5%
   * - Pin channel, slot 0 (under the corner turn)
     - 140 um
     - 44.1%
     - 39.9%
   * - Pin channel, slot 1
     - 140 um
     - 41.8%
     - 31.3%
   * - Pin channel, slot 2
     - 140 um
     - 34.2%
     - 27.2%
   * - Pin channel, slot 3 (south)
     - 140 um
     - 34.1%
     - 20.7%

The bank data pins of a tile (384 of them) spread over its whole south
edge, from 20 to 1,193 um, while the bank read mux of each column sits
in slot 0's channel and collects the read data of all four pairs. Slot 0
and the logic channel therefore carry the most, and slot 3 the least. A
channel of height h with the same wires reads 140/h times these figures.

3 Candidates
============

Table 3.1 gives the settings of each candidate. Margins are the core's
distance from the die at the west and east and at the south and north.
Lanes are the vertical channels of a column: one at the east side of the
SRAMs (as in release 1.2), or one on either side of SRAMs centred in the
column.

.. list-table:: Table 3.1: Candidate floorplans
   :header-rows: 1

   * - Run
     - Logic channel
     - Pin channels, slots 0 to 3
     - Back gap
     - Margins
     - Lanes
     - Die
   * - 035
     - 242 um
     - 140, 140, 140, 140 um
     - 20 um
     - 20.16, 22.68 um
     - east
     - 5060.16 x 3171.42 um, 16.048 mm2
   * - a
     - 100 um
     - 80, 80, 80, 80 um
     - 10 um
     - 20.16, 22.68 um
     - east
     - 5060.16 x 2748.06 um, 13.906 mm2
   * - b
     - 40 um, cells beside slot 0
     - 80, 80, 80, 80 um
     - 10 um
     - 20.16, 22.68 um
     - east
     - 5060.16 x 2687.58 um, 13.600 mm2
   * - c
     - 40 um, cells beside slot 0
     - 60, 60, 60, 60 um
     - 10 um
     - 20.16, 22.68 um
     - east
     - 5060.16 x 2608.20 um, 13.198 mm2
   * - d
     - 100 um
     - 100, 90, 80, 70 um
     - 10 um
     - 20.16, 3.78 um
     - east
     - 5060.16 x 2729.16 um, 13.810 mm2
   * - e
     - 80 um
     - 90, 80, 70, 60 um
     - 10 um
     - 20.16, 3.78 um
     - east
     - 5060.16 x 2668.68 um, 13.504 mm2
   * - f
     - 100 um
     - 100, 90, 80, 70 um
     - 10 um
     - 20.16, 3.78 um
     - both sides
     - 5060.16 x 2729.16 um, 13.810 mm2
   * - g
     - 80 um
     - 90, 80, 70, 60 um
     - 10 um
     - 20.16, 3.78 um
     - both sides
     - 5060.16 x 2668.68 um, 13.504 mm2
   * - h
     - 180 um
     - 130, 110, 100, 90 um
     - 10 um
     - 20.16, 3.78 um
     - east
     - 5060.16 x 2899.26 um, 14.671 mm2
   * - i
     - 180 um
     - 130, 110, 100, 90 um
     - 10 um
     - 20.16, 3.78 um
     - both sides
     - 5060.16 x 2899.26 um, 14.671 mm2
   * - j
     - 160 um
     - 130, 100, 90, 80 um
     - 10 um
     - 20.16, 3.78 um
     - both sides
     - 5060.16 x 2850.12 um, 14.422 mm2
   * - k
     - 140 um
     - 130, 100, 85, 70 um
     - 10 um
     - 20.16, 3.78 um
     - both sides
     - 5060.16 x 2816.10 um, 14.250 mm2

Candidates a, d and e size the channels of today's stack from what they
hold (Table 2.1), uniformly in a and by slot in d and e. Candidates b and
c move the channel logic into the strips beside the columns and keep only
a thin crossing channel under the tiles (section 3 of the plan's
candidate list). Candidates f to k centre the SRAMs in their columns, so
that each bus bit runs to the nearer of two vertical channels, about half
as far. The back gaps hold only the two SRAMs' halos, and the north and
south margins one row, since no pin and no cell lies there.

4 Results
=========

Table 4.1 gives each candidate's figures. Setup is the flow's slack at
slow after placement, with the top's constraints on the tile models. The
window is the clock tree stage's estimate of the insertion delay through
the hierarchy at slow (FLW-0066, the tiles' own insertion of release 1.2
included), against at most 5.1 ns and 0.8 ns of skew. Overflow is the
global router's total after its last round, with the Metal2 demand beside
it (run 035: 28.1%).

.. list-table:: Table 4.1: Placement, clock tree and global routing
   :header-rows: 1

   * - Run
     - Setup, placed
     - Window
     - Global routing
     - Overflow (Metal2, 3, 4, 5)
     - Metal2 demand
   * - 035
     - see run 035
     - 4.177 to 4.826 ns
     - 16 rounds, 3 min at 12 threads
     - 0
     - 28.1%
   * - a
     - +0.261 ns
     - 4.271 to 4.947 ns
     - 30 rounds, 98 min
     - 38,263 (17,931, 9,444, 7,220, 3,668)
     - 56.3%
   * - b
     - -1.065 ns
     - 4.839 to 5.563 ns
     - not reached
     - 22,303 after 10 rounds on the placement
     - 40.8%
   * - c
     - not reached
     - not reached
     - not reached
     - stopped in placement
     - 
   * - d
     - +0.549 ns
     - 4.197 to 4.816 ns
     - 30 rounds, 88 min
     - 20,473 (6,661, 4,663, 4,601, 4,548)
     - 53.7%
   * - e
     - +0.078 ns
     - 4.379 to 5.183 ns
     - 30 rounds, 109 min
     - 66,866 (22,691, 18,237, 15,720, 10,218)
     - 63.8%
   * - f
     - +0.068 ns
     - 4.011 to 4.732 ns
     - 30 rounds, 74 min
     - 28,385 (8,547, 6,268, 7,031, 6,539)
     - 53.0%
   * - g
     - not reached
     - not reached
     - not reached
     - stopped in placement
     - 
   * - h
     - +0.199 ns
     - 4.297 to 4.877 ns
     - stopped after 21 rounds, 11 min
     - not reached
     - 
   * - i
     - +0.243 ns
     - 3.964 to 4.631 ns
     - 30 rounds, 10 min
     - 152 (0, 10, 0, 142)
     - 31.0%
   * - j
     - -0.573 ns
     - 4.041 to 4.650 ns
     - 30 rounds, 18 min
     - 365 (6, 44, 7, 308)
     - 35.1%
   * - k
     - -0.574 ns
     - 4.002 to 4.639 ns
     - 30 rounds, 25 min
     - 1,536 (316, 618, 91, 511)
     - 37.4%

In a, d and e the overflow lies in slot 0's pin channel, in the vertical
channel beside slot 0's SRAMs, beside the corner turn and in the logic
channel (``6_congestion.rpt``, 50 um bands), which are the places of
Table 2.1's peaks. After its rounds the router had pushed the detours
onto Metal2, whose demand doubled. In b the thin channel could not take
the 2,326 antenna diodes that the routing stage puts beside the tiles'
pins with the cells that crowd there: legalization failed on 11 cells
(DPL-0036). Its placed setup path ran from ``u_tile3/cfg_hit_o`` to the
register port at the west edge, and the clock window ended at 5.563 ns.
c has the same thin channel and was stopped. g's global placement did
not converge (overflow 0.55 after 13,900 iterations) and was stopped.

Centring the SRAMs did not rescue d's channels (f kept 28,385
overflows), but it helped at larger ones: at the same channels as h, i ended with 152
overflows, all in slot 0's pin channel at the SRAMs' corners, and its
clock window was 0.25 to 0.33 ns earlier than h's. Taking 50 um and
then 85 um more out of the lower channels and the logic channel (j and
k) raised the overflow to 365 and 1,536. The placed setup paths of j and
k, from ``out_ready`` to the output registers at 0.57 ns, had not yet
been repaired at that point, and were not traced. At the end of j's
routing stage's global steps (``6_study.rpt``), its worst bank read path
read -2.295 ns at slow: from a read word register of column 3
(``g_stream[1].g_pair[0].g_word[0].read_word[28]``) through a nand2_1
whose net the router took 2,916 um round the congestion, at a slew of
4.47 ns, to ``u_tile3/bank_rdata_a_i[28]``. The same figures of i are
-0.011 ns setup and +0.040 ns hold.

5 Choice
========

Candidate i is the smallest floorplan whose global routing ended with
next to no overflow, and it is taken for the top (commit 78fbd4a): SRAMs
centred between two vertical channels, a logic channel of 180 um, pin
channels of 130, 110, 100 and 90 um from slot 0 south, back gaps of
10 um and one-row margins at the north and south, 5060.16 x 2899.26 um
(14.67 mm2, 8.6% under release 1.2). Its placed setup slack is +0.243 ns,
its clock window 3.964 to 4.631 ns (skew 0.667 ns), and at the end of its
routing stage's global steps setup reads -0.011 ns at slow and hold
+0.040 ns at fast (run 035 at the same point: -0.281 ns and +0.011 ns).
j, 0.25 mm2 smaller, ended with 365 overflows. A build of j through
detailed routing was started and stopped in its global routing, to give
its threads to i's ECO stage, so whether detailed routing clears j's
overflows is not known.

The three kinds of floorplan under 14.0 mm2 all failed at global routing
or before it: the present stack with channels sized by slot (a, d, e),
the channel logic in the strips beside the columns (b, c) and the SRAMs
centred between two vertical channels (f, g). What limits them is the
horizontal wiring of slot 0's pin channel and of the logic channel, and
the vertical channels beside slot 0, where the router's detours doubled
the demand on Metal2. The die area goal therefore stays open.

6 Pictures
==========

``runs/037_place_d.png`` and ``runs/037_place_i.png`` show the
placed cells of d and of the chosen floorplan by unit, and
``runs/037_congestion_d.png`` the global route demand of d by layer after
two rounds (Metal2 and Metal3 above, Metal4 and Metal5 below; white under
25%, yellow at 25 to 60%, red at 100%), drawn by
``flow/lib/congestion_map.py`` from the router's guides.

7 Not run
=========

- No candidate was routed in detail in this run. The detailed routing,
  ECO and final stages of the chosen floorplan are run 038.
- The bank path report of ``study.tcl`` failed on i (a pin without a
  net, fixed in commit 78fbd4a), so the worst bank paths of i are read
  on its routed top in run 038.
- The corner turns, placed upright (R90) in the vertical channels, would
  take 229.77 um out of the stack. Their supply pins then run east-west
  on Metal4, parallel to the Metal5 stripes of the SRAM grid, so the grid
  would need stripes of its own, and the corner-turn read path grows by
  up to 1.9 mm. This was not tried.
