.. ---------------------------------------------------------------------------
.. 017_top_reset.rst
.. Core reset release stages at the top
.. ---------------------------------------------------------------------------

=============================================
Run 017: Core Reset Release Stages at the Top
=============================================

1 Diagnosis
===========

The sign-off run of run 012 (commit 7cd8d82) missed func recovery at the
slow corner on 8 endpoints, all in column 2's bank feeder::

    Startpoint: u_core_reset.stage2$_DFF_PN0_
    Endpoint: g_column[2].u_bank_feeder.g_stream[1].g_pair[1].pair_clear_addr[2]$_DFF_PN0_
              (recovery check against rising-edge clock clk)
       2   14.3447   0.1170   0.3688    5.3449 ^ u_core_reset.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       6  322.6399   2.0251   1.6713   11.2598 ^ place34158/X (sg13g2_buf_1)
       8   49.8086   0.3241   0.5868   13.1434 ^ place34156/X (sg13g2_buf_1)
                                         -0.2228   slack (VIOLATED)

One synchronizer output reset the whole top and the four tiles' ``rst_n``.
The synchronizer sat at the west edge, next to the ``rst_n`` pin, and its
net reached column 2's feeder copies in the pin channels 3 to 4 mm east
and 1.6 mm south. It took 7.8 ns from the flop's output through the test
selection and a repair tree of 10 buffers, of which the weak ones (buf_1
and buf_2) left slews up to 2.0 ns.

2 Fix
=====

Commit 0097cb3 adds ``fdmt_reset_release`` to the top. There is one stage
for the shared logic (register port core side, block control, input port,
collector) and one in each column for the corner-turn writer, the corner
turn, the bank feeder and the tile's ``rst_n``. A stage is a flop that the
synchronized reset clears and that loads 1 one edge later, behind the same
``test_mode`` selection as the synchronizer. Every region therefore
asserts without a clock and leaves reset on the same edge, one edge later
than before. The stage is cleared by the synchronized reset rather than
by the raw port, so the raw port still reaches only the two-stage
synchronizer, the structure that the crossing check's reset scheme
accepts. The five stages are equal, and without ``keep`` Yosys merged
them into one flop (6,243 flops instead of 6,247 in the first synthesis).
The tiles get no stage of their own. The tile's ``rst_n`` pin lies at the
head of its column, so the column's stage serves it.

With the stages free, the placer kept all five beside the synchronizer
(x 786 to 814 um, y 2,483 to 2,499 um). The placed recovery slack moved
only from +1.040 to +1.087 ns, since each stage's own net still crossed
the die. Commit 6ba3df6 fixes each column's stage in the floorplan 20 um
south of its tile's ``rst_n`` pin (x 715, 1,931, 3,147 and 4,363 um, y
2,646 um). The shared stage stays free, and the placer puts it among the
shared logic.

3 Runs
======

The bench ran on the RTL of commit 0097cb3, built with 3 jobs by the
commands of ``tb/run_bench.sh``. All 12 runs pass, the reset runs at the
minimum lengths of the specification, section 6.2 (4 clk cycles of
``rst_n`` and 16 ``cfg_clk`` cycles of ``cfg_rst_n``). The workload prints
``FIGURE block_cycles 1788``. The bench needed no change. Sign-off was run
as::

    signoff run signoff/fdmt_top.toml --only design,bench -j 3 --out build/signoff_reset
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 22 s
    figures: bench_block_cycles=1788

The project's four-state run (``scripts/four_state.sh``, Icarus) passes
its 3 runs on the new RTL. Coverage and mutants were run afterwards
(section 4).

The top was rebuilt from synthesis to placement on the tile's final views,
``make BLOCK=fdmt_top BUILD_DIR=build/fdmt_top NUM_THREADS=3
TILE_VIEW_STAGE=8_final place`` (placement 268 to 303 s). ``make -n``
showed that no tile stage would run. For the figure before the fix,
commit a68b28d was built in the same way in a separate build folder. The
recovery was read by OpenSTA on each ``4_place.odb``, with the slow
Liberty, the func SDC ``constraints/fdmt_top_func.sdc``, the kit's RC
settings and ``estimate_parasitics -placement``, with ideal clocks.

Table 1 gives the placed figures.

=====================================  ===========  ===================  =====================
Design                                 Recovery     Worst endpoint       Worst tile rst_n
                                       (ns)                              setup (ns)
=====================================  ===========  ===================  =====================
a68b28d, one synchronizer output       +1.040       column 2 feeder      +1.58 (u_tile2)
0097cb3, release stages placed freely  +1.087       column 3 feeder      +2.10 (u_tile3)
6ba3df6, column stages fixed           +1.885       column 3 feeder      +1.92 (u_tile3)
=====================================  ===========  ===================  =====================

On commit a68b28d the same endpoints and buffers as in the signed-off
path lead the list, 1.263 ns above their routed figure. At commit 6ba3df6
the worst path runs from ``g_column[3].u_reset_release.stage`` through the
test selection and four buffers to a column 3 feeder flop, arriving at
5.86 ns against 7.75 ns. Each stage's clear arrives from the synchronizer
by 3.40 ns (column 3), 4.10 ns inside its recovery limit. The flow's own
placement report reads the same setup WNS as before (-0.732 ns at tile
3's ``scan_out``, which is run 012's open item). Its setup TNS went from
-2.473 to -18.875 ns, from 56 ``scan_en`` paths into column 2 and 3 read
word flops (-0.39 ns at worst). These exist only under the flow's SDC,
which times ``scan_en`` at the core period; sign-off holds it at 0 in func
mode and times it at 40 ns in shift mode.

The rst_n minimum of 4 clk cycles in the specification, Table 6.1, is
kept. The clear now passes two flops in series, and at placement it takes
about 10 ns at slow to the farthest register: 3.1 ns from the
synchronizer to column 3's stage, 5.5 ns from that stage to its farthest
feeder flop, and two clear-to-output arcs. OpenSTA does not time the
clear arcs as paths, so this sum is an estimate. A shorter ``rst_n``
pulse is still stretched, since the synchronizer holds every stage
cleared until two edges after ``rst_n`` rises.

4 Coverage and Mutants
======================

Both ran on the RTL of commit 6ba3df6::

    signoff run signoff/fdmt_top.toml --only coverage,mutants -j 3 --out build/signoff_reset_mutants
    PASS  coverage     3 of 3 items passed, 61 s
    PASS  mutants      2 of 2 items passed, 444 s

Lines read 99.78% (913 of 915) and branches 99.09% (326 of 329). The new
branch left open is the ``test_mode`` side of the stage's selection,
like the synchronizer's, since the bench runs in functional mode. Mutants
caught 27 of 30 (90%) over all modules and 18 of 20 (90%) in control
logic. One survivor inverts the raw reset on that same ``test_mode``
side in column 0's stage.

5 Not Run
=========

- The top was not built past placement, so the routed recovery, the
  clock tree's effect on these paths and the other sign-off groups
  (crossings, equivalence, gate simulation, slack) are not judged on the
  new RTL. The routed figure of -0.223 ns stands in ``signoff/pending``
  until a routed run replaces it.
- The test selection of each stage (an inverter and an o21ai after
  mapping) is placed by the placer and lies away from the stage, toward
  the ``test_mode`` and ``rst_n`` pins, which costs about 1.3 ns on the
  column 3 path.
- The tile's own sign-off was not rerun. Its netlist is unchanged, and
  its bench now lists the new file.
