# Semeru-FDMT

The FDMT subsystem is the dedispersion stage of an FRB search back-end chip.
It dedisperses eight streams of 64 channels over 65 trial delays with a fast
dispersion-measure transform, on IHP SG13G2 at 117.5 MHz (8.51 ns). It is
built as two hardened levels: the tile `fdmt_tile` (two streams) is placed
four times, abutted, under the top `fdmt_top`, which holds 36 SRAMs, the
input and output ports, the register port and the block control.

![Routed tile, cells coloured by unit](runs/004_tile_final.png)

The routed tile (run 004, 1215.84 x 480.06 um): ratio table orange,
sequencer red, corner-turn reader blue, chain and configuration stages
green, aligner purple and merge datapath brown along the south edge, other
cells grey.

## Status

The design is not signed off. The RTL is frozen (commit 76e45de) with the
tile outline of 1215.84 x 480.06 um. The tile is routed with 0 detailed
routing violations, streamed to GDS, and its LEF, Liberty at slow, typical
and fast, SPEF, SDC and pin order are written; its whole `signoff run`
ends in SIGNOFF OPEN: 24 checks pass, DRC, LVS, static IR drop,
equivalence, gate simulation, crossings and coverage among them, and it
misses setup on the bank read path, shift-mode output setup at the lockup
latches, 29 antenna nets and two slew limits (run 004).
The top is placed with its clock tree on views of the tile's clock-tree
database, but its routing has not finished, so it has no GDS and no
sign-off run (run 005). `make signoff` has not been run from a clean
checkout. Every miss stands in `signoff/pending` with its figure.

Table 1 compares the targets with the measured results.

| Target | Value | Measured | Commit, run | Status |
|---|---|---|---|---|
| Throughput | at most 1,850 cycles per block | 1,788 (`bench_block_cycles`) | 76e45de, run 004 (`signoff run`) | met |
| Bench on RTL and tile gate netlists | every run passes | 12 of 12 on RTL, synthesized and final tile netlists | 76e45de, run 004 | met |
| Coverage, lines and branches | 90% | tile 100%, 100%; top 99.8%, 99.4% | 76e45de, run 004 and `--only coverage` | met |
| Mutants, tile | 26 of 30, 14 of 20 control | 90%, 80% | 76e45de, run 004 | met |
| Tile setup, func, slow | no negative slack | -0.246 ns, 54 endpoints (bank read path) | 76e45de, run 004 | open |
| Tile setup, shift | no negative slack | -1.004 ns, 4 endpoints (lockup latch to scan_out) | 76e45de, run 004 | open |
| Tile hold, every mode and corner | no negative slack | +0.050 ns at fast | 76e45de, run 004 | met |
| Tile DRC, LVS | clean | 0 violations, LVS match | 76e45de, run 004 | met |
| Tile antenna | no violation | 29 nets (worst ratio 312.8 of 200) | 76e45de, run 004 | open |
| Tile static IR drop | 1.0% per rail | 0.067% | 76e45de, run 004 | met |
| Tile clock insertion at slow | 1.8 to 2.4 ns, 0.5 ns skew | 1.931 to 2.236 ns, skew 0.305 ns (`make own-clock-fdmt_tile`) | 76e45de, run 004 | met |
| Tile hold buffers | under 8% of cell area | 2.54% (`make own-hold-fdmt_tile`) | 76e45de, run 004 | met |
| Tile outline | about 2.5:1, 58% utilization | 2.533:1, 58.22% at placement (`make own-outline`) | 76e45de, run 004 | met |
| Scan shift, tile | every chain delivers the pattern | 4 chains of 826, pass (`make own-scan-fdmt_tile`) | 76e45de, run 004 | met |
| Four-state reset check | no unknown control output | 3 of 3 runs pass (`make own-four-state`) | 76e45de, run 004 | met |
| Tile cells | about 14,000 | 12,563 | bf1e2d8, run 003 | plan kept |
| Top cells | 13,000, corrected to 19,000 | 18,849 | c5a2937, run 003 | plan corrected |
| Top setup and hold | no negative slack | -0.467 ns, hold -0.168 ns at global route (estimate) | 76e45de, run 005 | open |
| Top routing | no overflow, 0 DRC | 256 global-route overflows, not detail-routed | 76e45de, run 005 | open |
| Insertion through the hierarchy | at most 5.1 ns, 0.8 ns skew | about 3.97 to 4.82 ns, 0.85 ns spread (estimate) | 76e45de, run 005 | open |
| Top hold buffers | under 10% | 6.86% after the tree (estimate) | run 005 | open |
| Top static IR drop | 2.0% per rail | not measured | | open |
| Top against flat timing | within 3% of the period | up to 0.743 ns at tile inputs on clock-tree databases (estimate) | run 005 | open |

The locked limits give planned sizes of 28,000 cells for the tile and
26,000 for the top, twice the statement of work's 14,000 and 13,000. The
size check is judged against the locked figures, and run 003 holds the
counts against the specification's. The locked shift-mode port budget of
half the period also applies to the tile's scan outputs, which leave
through a lockup latch that opens at half the period, so that budget
cannot be met with the latch at the east end of the chains.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | FDMT specification: transform, schedule, bank map, clocks, resets, floorplan, sizes |
| `doc/interface.rst` | FDMT interface specification: ports, protocols, word orders, registers |
| `doc/design_review.rst` | Review findings with their fixes and the tests that cover them |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the tools of the machine image, used where they are
installed: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, KLayout, Python 3, GNU make, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, and the sign-off command `signoff`. Only a
`signoff run` that ends in SIGNOFF PASS signs a level off.

## Test command

    make -j 4 ci

`.ci/run` checks the tools and runs it. It runs the models, the sign-off
groups lock, design, bench, mutants and coverage on both levels, the tile
flow through global placement with the floorplan check, and
`signoff run --early` on the placed tile and the top's netlist.

## Build

    make BLOCK=fdmt_tile final gds views   # tile to GDS and hand-off views
    make BLOCK=fdmt_top final gds          # top on the tile's final views
    make own-checks                        # the project's own checks
    make -j2 signoff                       # both levels, sign-off and own checks
    make bench                             # all bench runs
    make model                             # transform and schedule models

Build output goes to `build/`, which is not part of the repository. The
hand-off views of the tile are `build/fdmt_tile/fdmt_tile.lef`,
`fdmt_tile_{slow,typical,fast}.lib`, `fdmt_tile_{slow,typical,fast}.spef`,
`fdmt_tile.sdc`, `fdmt_tile_pins.txt`, `8_final.gds` and `8_final.v`.
