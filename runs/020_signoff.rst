.. ---------------------------------------------------------------------------
.. 020_signoff.rst
.. Sign-off run on the designed clock trunk, cut off in the top's DRC
.. ---------------------------------------------------------------------------

==========================================================
Run 020: Sign-off on the Clock Trunk, Cut Off in Top DRC
==========================================================

1 Run
=====

A clean clone at commit fa2cb16 ran::

    make -j2 signoff SIGNOFF_RECORD=1 SIGNOFF_THREADS=8

with its build folder seeded from run 012's. It was started three times.
The first two starts stopped on faults found in their own logs (the bench
reached ``scan_en`` by a hierarchical reference, which the design check
forbids, fixed in commit fa6a845; the configuration clock's tree was not
built from its port, fixed in commit fa2cb16). The third start ran from
22:07 UTC.

The tile's synthesis, floorplan and placement ran again and gave
databases identical to run 012's, so its tree, routing, ECO and final
stage were kept and its views were written again by the new view script.
The top was rebuilt from synthesis on those views:

========================  ===========
Top stage                 Time (s)
========================  ===========
Clock tree                273
Routing                   1,907
ECO                       718
Final                     2,279
========================  ===========

The machine was shut down while the top's ``signoff run`` was in its DRC
check. The build folder was lost with it. The tile's verdict line was
written; for the top, this record gives the checks that the sign-off log
had judged by then, read from that log during the run. The top's
verdict, its DRC, the levels check and the project's own checks were
never reached.

2 Tile
======

::

    SIGNOFF OPEN fdmt_tile (not signed off): 27 passed; open: slack

- func setup -0.0216 ns at slow, ``bank_rdata_a_i[6]`` to ``aligned[38]``,
  3 endpoints, as in run 012 (the tile's stages were run 012's)
- shift output setup -1.002 ns at the east lockup latches, from the old
  half-period budget; commit 6ca8c34 sets the derived budgets of the
  specification, section 8.6, which this run did not build
- die area 583,680 um2, inside the outline goal of 577,000 to 590,000
- power 15.036 mW, ``bench_block_cycles`` 1,788

3 Top
=====

Passed: lock, design, size, bench, coverage, equivalence, placement, rtl,
gate simulation, grid, corners, power, constrained, exceptions, sdc,
macros, IR drop, mutants, routing, LVS. Func recovery passes now (run
012: -0.223 ns on 8 endpoints), from the reset release stages of run 017.

Failed:

- structure: the four lockup latches of the chains that run 017's scan
  change added at the top were not under ``[[allow]]``; commit c2fdab8
  lists ``scan_lockup*``.
- crossings: ``scan_in`` reaches tile 0 in func mode unlisted; commit
  c2fdab8 lists it as static in func mode. Both entries were checked with
  ``signoff run --only structure,crossings`` on this run's build, and both
  passed.
- antenna: 1 net, ``net35681`` on Metal2 at ratio 309.4 against 200, at
  ``wire41985/A``, an input of a buffer that the ECO's ``repair_design``
  inserted. Not diagnosed before the build was lost.

Open:

- parasitics: the 360 nets that join abutted tile pins, the tool row.
- electrical at slow: 40 pins over the slew limit (worst 4.017 ns at
  ``place32652/A``), 24 drivers over the capacitance limit (worst 329.9 fF,
  a column 3 bank read word flop, ``read_word[24]``) and 2 over the fanout
  of 8 (``wire39416/X`` 16, ``max_length39417/X`` 13).
- slack: func setup -0.395 ns at slow on 15 endpoints, from
  ``u_tile3/chain_valid_o`` to the enable pins of the collector's entry
  clock gates; port paths ``out_ready`` to ``out_data`` -0.105 ns and
  ``pick_a`` into tile 0's bank read data -0.098 ns. Shift hold -0.088 ns
  at fast on 65 endpoints, all on the register port's functional
  crossings between ``cfg_clk`` and ``clk`` (the request into its
  synchronizer, the response into ``reg_rdata``, the holding register into
  ``cfg_data``), which shift mode times as synchronous (run 012: -0.238 ns
  on 92, most of them chain crossings that now pass through lockup
  latches).
- clocks: port skew 0.555 ns on 1 of 138 ``clk`` port registers, the
  collector entry flop at the end of chain 1 (5.722 ns against a mean of
  5.167 ns); 21 of 6,251 clock pins over 150 ps at typical, worst
  194.24 ps at a column 2 bank read word flop.

The flow's own figures, on its SPEF: setup -0.023 ns after the clock tree
(cell area 697,140 um2), -0.417 ns after routing, -0.387 ns after the ECO,
-0.395 ns and hold +0.043 ns in the final stage, cell area 747,362 um2,
no global routing overflow. The clock stage's estimate of the window was
4.817 to 5.324 ns, with 650 tap delay cells, and 7 delay cells at the
configuration clock's root.

4 Cell classes
==============

``scripts/cell_classes.tcl`` on the two final databases, before the build
was lost:

==========  =======  =======  ========  =======  ======  =============  ==============
Level       Cells    Flops    Logic     Buffers  Ties    Hold (area)    Clock (area)
==========  =======  =======  ========  =======  ======  =============  ==============
fdmt_top    34,677   6,247    11,050    9,410    2,636   2,218 (4.98%)  3,112 (9.64%)
fdmt_tile   19,137   3,304    -         -        1,882   581 (2.52%)    -
==========  =======  =======  ========  =======  ======  =============  ==============

The top has 4 latches (the chains' lockups). Ties are 2.63% of the top's
cell area (run 012: 13,440 tie cells, one per constant pin, in 45,179
cells). A dash marks a class not copied from the tile's count.

5 What this run decided
=======================

- The designed trunk routes and holds the window of the clock stage to
  within a few cells: one port register and 21 clock pins miss, against
  13 and 20 in run 012.
- The shift-hold misses that remain are the register port's functional
  crossings, which the flow never repaired because its func constraints
  carry no hold check between the clocks. The flow's constraints now
  give them a minimum delay of zero (run 022).

6 Weaknesses
============

- The bench checks the top's ports only while ``rst_n`` is low, so nothing
  checks the release edge, or the rule that no transfer happens in the
  cycles after ``rst_n`` rises (finding RS3 of the design review record).
  A mutant that bypasses a column's release stage would likely survive.
  An assertion on the release stages' outputs would name internal nets,
  which the gate-level runs of the same bench do not keep.
- ``test_mode`` falling with ``rst_n`` high after a scan can reset one
  column alone for a cycle (finding RS2); the bench holds ``test_mode`` at
  0 and does not exercise it.

7 Not checked
=============

The top's verdict, DRC, the levels check and the project's own checks,
``own-clock-fdmt_top`` and ``own-flat`` among them, were not run to the
end. No layout picture of this run's top was drawn.
