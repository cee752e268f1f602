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

![Routed top, cells coloured by unit](runs/008_top_final.png)

The routed top (run 008, 5060.16 x 3167.64 um): the four abutted tiles
along the north edge and the SRAMs in grey, the collector blue, the bank
feeders and corner-turn writers of columns 0 to 3 orange, green, red and
purple, buffers, hold cells and diodes light grey.

## Status

The design is not signed off. The RTL is frozen (commit 76e45de) with the
tile outline of 1215.84 x 480.06 um; since then one assertion of the chain
stage waits for the reset release (commit 05b8625), which leaves the
netlists unchanged.

The tile is routed, streamed to GDS, and its LEF, Liberty at slow,
typical and fast, SPEF, SDC and pin order are written. `make -j2 signoff`
from a clean checkout of commit 5a5e05b (run 009) rebuilt it byte for byte
as run 007, and its `signoff run` ends in SIGNOFF OPEN with 25 checks
passing, DRC, LVS, antennas, static IR drop, equivalence, gate
simulation, crossings, mutants and coverage among them. The tile ECO of
commit 17d13eb sizes the drivers of slow clock gate enables and a far
clock leaf and repairs setup by sizing alone. On run 007's routed tile
(run 010, a trial in a scratch copy) sign-off then passes electrical and
clocks, and the tile misses only func setup by 0.022 ns on 3 bank read
endpoints and the shift-mode output budget at the lockup latches.

The top is routed with its four abutted tiles and streamed to GDS in run
009 (commit 5a5e05b, on that run's tile). Its `signoff run` had judged 27
checks when this was written, with DRC and levels still running, so it
has no verdict. Routing and LVS now pass (run 008 had two nets shorted to
VSS beside a bank SRAM), and so do equivalence, gate simulation,
crossings, antennas, the power grid, IR drop, mutants and coverage. It
misses setup in func mode on scan paths (-0.975 ns at chain 7's head, a
register port flop), output setup at tile 3's scan outputs (-0.455 ns,
from the tiles' east lockup latches), 226 slew, 200 capacitance and 74
fanout limits, and 11 clock pins' slew. Commit 17d13eb changes the top
flow for these misses: global routing with no overflow, clock roots
split to a fanout of 8, long clock wires repaired, and no chain head on
a register port flop. These changes were tried at routing and clock tree
stages on run 008's databases (run 011), not yet through sign-off. The
360 nets between abutted tiles have no wire, which sign-off counts as
missing parasitics; the project's abutment check stands in for that
item. The hierarchy's clock insertion read 4.124 to 5.128 ns with 1.003
ns of skew in run 008, and the tile models disagree with flat timing by
up to 0.724 ns. Every miss stands in `signoff/pending` with its figure.

Table 1 compares the targets with the measured results.

| Target | Value | Measured | Commit, run | Status |
|---|---|---|---|---|
| Throughput | at most 1,850 cycles per block | 1,788 (`bench_block_cycles`) | 6e1c935, run 007 (`signoff run`) | met |
| Bench on RTL and tile gate netlists | every run passes | 12 of 12 on RTL, synthesized and final tile netlists | 5a5e05b, run 009 | met |
| Coverage, lines and branches | 90% | tile 100%, 100%; top pass | 6e1c935, runs 007 and 008 | met |
| Mutants, tile | 85% of all, 70% of control | 90% (27 of 30), 80% (16 of 20) | 6e1c935, run 007 | met |
| Tile setup, func, slow | no negative slack | -0.022 ns, 3 endpoints (bank read path); runs 007 and 009: -0.058 ns, 7 | 17d13eb, run 010 | open |
| Tile setup, shift | no negative slack | -1.002 ns, 4 endpoints (lockup latch to scan_out) | 17d13eb, run 010 | open |
| Tile hold, every mode and corner | no negative slack | +0.047 ns at fast | 17d13eb, run 010 | met |
| Tile DRC, LVS | clean | 0 violations, LVS match | 6e1c935, run 007 | met |
| Tile antenna | no violation | 0 nets | 6e1c935, run 007 | met |
| Tile electrical | Liberty's limits | pass; runs 007 and 009: 10 slew pins at slow, worst 3.598 ns against 2.507 ns | 17d13eb, run 010 | met |
| Tile clock-pin slew at typical | at most 150 ps | pass; runs 007 and 009: 157.8 ps on 1 of 3,308 pins | 17d13eb, run 010 | met |
| Tile static IR drop | 1.0% per rail | 0.066% VDD, 0.067% VSS | 6e1c935, run 007 | met |
| Tile clock insertion at slow | 1.8 to 2.4 ns, 0.5 ns skew | 1.954 to 2.274 ns, skew 0.319 ns (`make own-clock-fdmt_tile`) | 6e1c935, run 007 | met |
| Tile hold buffers | under 8% of cell area | 2.51% (`make own-hold-fdmt_tile`) | 6e1c935, run 007 | met |
| Tile outline | about 2.5:1, 58% utilization | 2.533:1, 58.22% at placement (`make own-outline`) | 6e1c935, run 007 | met |
| Scan shift, tile | every chain delivers the pattern | 4 chains of 826, pass (`make own-scan-fdmt_tile`) | 6e1c935, run 007 | met |
| Four-state reset check | no unknown control output | 3 of 3 runs pass (`make own-four-state`) | 6e1c935, run 007 | met |
| Tile cells | about 14,000 | 12,563 | bf1e2d8, run 003 | plan kept |
| Top cells | 13,000, corrected to 19,000 | 18,849 | c5a2937, run 003 | plan corrected |
| Top setup, func, slow | no negative slack | -0.975 ns, 9 endpoints (scan paths timed in func) | 5a5e05b, run 009 | open |
| Top output setup at scan_out | no negative slack | -0.455 ns at slow in func (tile 3's lockup latches) | 5a5e05b, run 009 | open |
| Top electrical | Liberty's limits | 226 slew, 200 capacitance, 74 fanout pins at slow | 5a5e05b, run 009 | open |
| Top routing | 0 violations | pass (run 008: 28 short markers) | 5a5e05b, run 009 | met |
| Top DRC, LVS | clean | LVS pass; DRC still running | 5a5e05b, run 009 | open |
| Top static IR drop | 2.0% per rail | 0.20% VDD, 0.14% VSS | 6e1c935, run 008 | met |
| Top clock-pin slew at typical | at most 150 ps | 552.7 ps, 11 of 6,242 pins | 5a5e05b, run 009 | open |
| Insertion through the hierarchy | at most 5.1 ns, 0.8 ns skew | 4.124 to 5.128 ns, skew 1.003 ns (`make own-clock-fdmt_top`) | 6e1c935, run 008 | open |
| Top hold buffers | under 10% | 4.48% (`make own-hold-fdmt_top`) | 6e1c935, run 008 | met |
| Top against flat timing | within 3% of the period | up to 0.724 ns, 1,092 tile pins over 0.255 ns (`make own-flat`) | 6e1c935, run 008 | open |
| Scan shift, top | every chain delivers the pattern | chains 0 to 3 of 3,304 through the tiles, 4 to 7 of 1,560 and 1,561, pass (`make own-scan-fdmt_top`) | 6e1c935, run 008 | met |
| Tile nets joined by abutment | every net without a wire is two touching tile pins | 360 nets (`make own-abutment`) | 6e1c935, run 008 | met |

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
