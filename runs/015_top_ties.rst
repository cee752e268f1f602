.. ---------------------------------------------------------------------------
.. 015_top_ties.rst
.. Shared ties at the top, stages 2 to 5
.. ---------------------------------------------------------------------------

=================================
Run 015: Shared Ties at the Top
=================================

1 Cause
=======

The final top of run 012 holds 13,440 tie cells, one for each constant
pin, 11.5% of its standard-cell area (``scripts/cell_classes.tcl`` on
``build/fdmt_top/8_final.odb``). Synthesis maps every constant to one tie
(``hilomap -singleton``), and the floorplan stage's ``repair_tie_fanout``
then gives each load a tie of its own. Of the loads, 7,586 are SRAM mask
and BIST pins and the data inputs of tile 0's chain, and 5,854 are the
RESET_B pins of flops without a reset.

2 Fix
=====

The top's floorplan joins neighbouring pins of one macro to a shared tie,
at most 8 pins within 40 um of pin edge, once the macros are placed. The
start of its clock stage joins the ties of the flops in each 40 um square,
at most 8 to a tie, once the flops are placed. Both steps are in the top's
own flow files, so the tile is not rebuilt. At 20 um the macro pins kept
2,281 ties, since the pins that share a constant lie about 11 um apart.

3 Run
=====

Stages 2 to 5 of the top were rerun at commit fa216c4 on run 012's
netlist and the tile's final views, at 2 threads::

    make BLOCK=fdmt_top NUM_THREADS=2 TILE_VIEW_STAGE=8_final cts

The flow's lines::

    [INFO FLW-0045] macro pins share 1249 ties instead of 7586
    [INFO FLW-0046] flop pins share 1426 ties instead of 5854
    [INFO RSZ-0032] Inserted 1286 hold buffers.

Table 3.1 compares the stage reports and cell counts with run 012.

=====================================  ===========  ===========
Figure                                 Run 012      Run 015
=====================================  ===========  ===========
Tie cells                              13,440       2,675
Tie share of the cell area             11.51%       2.67%
Cell area at placement (um2)           672,175      628,789
Utilization at placement               53.7%        53.4%
Setup WNS at placement (ns)            -0.732       -1.132
Cell area after the clock tree (um2)   813,680      727,358
Hold buffers after the clock tree      1,768        1,286
Setup WNS after the clock tree (ns)    -0.647       -0.927
Setup TNS after the clock tree (ns)    -2.825       -3.602
Hold WNS after the clock tree (ns)     +0.050       +0.050
=====================================  ===========  ===========

The tie counts are run 012's final database and run 015's clock stage.
Every tie drives 8 pins or fewer. Of the 13,440 loads, 10,796 lie within
40 um of their tie against 12,556 in run 012's placement, and 742 lie
more than 100 um away against 561, where the placer moved ties out of the
full pin channels. The worst setup path after the clock tree is tile 3's
``scan_out[1]`` in both runs, whose slack follows the tree's arrival at
tile 3. At placement the worst path is the buffered ``scan_en`` tree,
which the clock stage repairs.

4 Not Run
=========

Routing, the ECO, the final stage and ``signoff run`` were not run on the
shared ties, so their effect on routing, antennas and sign-off is not
known. ``make signoff`` rebuilds the top with them.
