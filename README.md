# Semeru-FDMT

The FDMT subsystem is the dedispersion stage of an FRB search back-end chip.
It dedisperses eight streams of 64 channels over 65 trial delays with a fast
dispersion-measure transform, on IHP SG13G2 at 117.5 MHz (8.51 ns). It is
built as two hardened levels: the tile `fdmt_tile` (two streams) is placed
four times, abutted, under the top `fdmt_top`, which holds 36 SRAMs, the
input and output ports, the register port and the block control.

![Routed top, cells coloured by unit](runs/012_top_units.png)

The routed top of run 012 (5060.16 x 3167.64 um) with its four abutted
tiles in pale blue along the north edge and its SRAMs hatched. The bank
feeders of columns 0 to 3 are orange, green, red and purple, the
corner-turn writers brown, the collector blue, the input port cyan, the
block control olive and the register port pink. Buffers and ties take the
unit of the cells they connect to, and the few left over are light grey.
The picture is drawn by `make BLOCK=fdmt_top unit-picture`
(`flow/lib/layout_image.py`).

## Status

The design is not signed off. The RTL is frozen (commit 76e45de) with the
tile outline of 1215.84 x 480.06 um; since then one assertion of the chain
stage waits for the reset release (commit 05b8625), which leaves the
netlists unchanged.

The tile is routed, streamed to GDS, and its LEF, Liberty at slow,
typical and fast, SPEF, SDC and pin order are written. In run 012,
`make -j2 signoff SIGNOFF_RECORD=1` at commit 7cd8d82 judged both levels
and ran the project's own checks. The tile's `signoff run` ends in
SIGNOFF OPEN with 27 checks passing, DRC, LVS, antennas, electrical,
clocks, static IR drop, equivalence, gate simulation, crossings, mutants
and coverage among them. It misses only func setup by 0.022 ns on 3 bank
read endpoints and the shift-mode output budget at the east lockup
latches (-1.002 ns).

The top is routed with its four abutted tiles, streamed to GDS and judged
in full for the first time in run 012: SIGNOFF FAIL, with 25 checks
passing, DRC (the kit's main rules; its extra rules and density were not
run, as at a release of over 10,000 cells), LVS, routing, antennas, the
grid, IR drop, equivalence, gate simulation, crossings, mutants and
coverage among them. Clocks fail: their pending row had been removed on a
clock tree estimate, and the routed top has 20 clock pins over 150 ps at
typical (worst 258.5 ps) and a port skew of 0.520 ns against 0.5 ns. The
row is back with these figures. Electrical, slack, parasitics and levels
are open: 14 slew, 28 capacitance and 9 fanout misses (run 009: 226, 200
and 74; the ECO now sizes drivers on their extracted wires before it
buffers), func setup -0.528 ns on scan paths into tile 0, func recovery
-0.223 ns on 8 reset endpoints, the scan_out budget at tile 3 (-0.408 ns),
and shift-mode hold -0.238 ns on 92 endpoints (run 009: -3.19 ns; the
configuration clock is now delayed at its root to meet the core clock in
shift mode). The 360 nets between abutted tiles have no wire, which
sign-off counts as missing parasitics; the project's abutment check
stands in for that item. The top's levels check waits for the tile's
PASS.

Two of the project's own checks fail in run 012. The insertion through
the hierarchy reads 4.221 to 5.992 ns with 1.771 ns of skew (the clock
tree that fixed clock-pin slew is about 0.5 ns later at the top's flops
than run 009's). The tile models disagree with flat timing by up to
0.650 ns on bank read inputs, on the optimistic side: flat timing reads
-0.449 ns of setup at u_tile0/bank_rdata_a_i[103]. Every miss stands in
`signoff/pending` with its figure.

Table 1 compares the targets with the measured results.

| Target | Value | Measured | Commit, run | Status |
|---|---|---|---|---|
| Throughput | at most 1,850 cycles per block | 1,788 (`bench_block_cycles`) | 6e1c935, run 007 (`signoff run`) | met |
| Bench on RTL and tile gate netlists | every run passes | 12 of 12 on RTL, synthesized and final tile netlists | 5a5e05b, run 009 | met |
| Coverage, lines and branches | 90% | tile 100%, 100%; top pass | 6e1c935, runs 007 and 008 | met |
| Mutants, tile | 85% of all, 70% of control | 90% (27 of 30), 80% (16 of 20) | 6e1c935, run 007 | met |
| Tile setup, func, slow | no negative slack | -0.022 ns, 3 endpoints (bank read path); runs 007 and 009: -0.058 ns, 7 | 7cd8d82, run 012 | open |
| Tile setup, shift | no negative slack | -1.002 ns, 4 endpoints (lockup latch to scan_out) | 7cd8d82, run 012 | open |
| Tile hold, every mode and corner | no negative slack | +0.047 ns at fast | 7cd8d82, run 012 | met |
| Tile DRC, LVS | clean | 0 violations, LVS match | 6e1c935, run 007 | met |
| Tile antenna | no violation | 0 nets | 6e1c935, run 007 | met |
| Tile electrical | Liberty's limits | pass; runs 007 and 009: 10 slew pins at slow, worst 3.598 ns against 2.507 ns | 7cd8d82, run 012 | met |
| Tile clock-pin slew at typical | at most 150 ps | pass; runs 007 and 009: 157.8 ps on 1 of 3,308 pins | 7cd8d82, run 012 | met |
| Tile static IR drop | 1.0% per rail | 0.066% VDD, 0.067% VSS | 6e1c935, run 007 | met |
| Tile clock insertion at slow | 1.8 to 2.4 ns, 0.5 ns skew | 1.955 to 2.279 ns, skew 0.324 ns (`make own-clock-fdmt_tile`) | 7cd8d82, run 012 | met |
| Tile hold buffers | under 8% of cell area | 2.51% (`make own-hold-fdmt_tile`) | 7cd8d82, run 012 | met |
| Tile outline | about 2.5:1, 58% utilization | 2.533:1, 58.22% at placement (`make own-outline`) | 7cd8d82, run 012 | met |
| Scan shift, tile | every chain delivers the pattern | 4 chains of 826, pass (`make own-scan-fdmt_tile`) | 7cd8d82, run 012 | met |
| Four-state reset check | no unknown control output | 3 of 3 runs pass (`make own-four-state`) | 7cd8d82, run 012 | met |
| Tile cells | about 14,000 | 12,563 | bf1e2d8, run 003 | plan kept |
| Top cells | 13,000, corrected to 19,000 | 18,849 | c5a2937, run 003 | plan corrected |
| Top setup, func, slow | no negative slack | -0.528 ns, 14 endpoints (scan paths into tile 0, timed in func); recovery -0.223 ns, 8 reset endpoints | 7cd8d82, run 012 | open |
| Top output setup at scan_out | no negative slack | -0.408 ns at slow in func, -0.863 ns in shift (tile 3's lockup latches) | 7cd8d82, run 012 | open |
| Top hold, every mode and corner | no negative slack | func passes; shift -0.238 ns at fast, 92 endpoints (run 009: -3.19 ns, 85) | 7cd8d82, run 012 | open |
| Top electrical | Liberty's limits | 14 slew, 28 capacitance, 9 fanout pins at slow (run 009: 226, 200, 74) | 7cd8d82, run 012 | open |
| Top routing | 0 violations | pass, no global routing overflow | 7cd8d82, run 012 | met |
| Top DRC, LVS | clean | DRC pass on the kit's main rules (extra rules and density not run), LVS pass | 7cd8d82, run 012 | met on the main rules |
| Top static IR drop | 2.0% per rail | 0.128% VDD, 0.114% VSS | 7cd8d82, run 012 | met |
| Top clock-pin slew at typical | at most 150 ps | 258.5 ps, 20 of 6,242 pins; port skew 0.520 ns against 0.5 ns on 13 clk port registers | 7cd8d82, run 012 | open |
| Insertion through the hierarchy | at most 5.1 ns, 0.8 ns skew | 4.221 to 5.992 ns, skew 1.771 ns (`make own-clock-fdmt_top`) | 7cd8d82, run 012 | open |
| Top hold buffers | under 10% | 5.00% (`make own-hold-fdmt_top`) | 7cd8d82, run 012 | met |
| Top against flat timing | within 3% of the period | up to 0.650 ns, 1,192 tile pins over 0.255 ns; flat setup -0.449 ns at u_tile0/bank_rdata_a_i[103] (`make own-flat`) | 7cd8d82, run 012 | open |
| Scan shift, top | every chain delivers the pattern | chains 0 to 3 of 3,304 through the tiles, 4 to 7 of 1,560 and 1,561, pass (`make own-scan-fdmt_top`) | 7cd8d82, run 012 | met |
| Top floorplan and scan settings | tiles abutted along the north edge, keep-outs, pin edges, orientations, chains, layers | pass (`make own-floorplan-fdmt_top`) | 905fea7 on run 012's placed top | met |
| Tile nets joined by abutment | every net without a wire is two touching tile pins | 360 nets (`make own-abutment`) | 7cd8d82, run 012 | met |

The locked limits give planned sizes of 28,000 cells for the tile and
26,000 for the top, twice the statement of work's 14,000 and 13,000. The
size check is judged against the locked figures, and run 003 holds the
counts against the specification's. The shift-mode budgets of the tile's
ports are partition budgets of the project, set in the tile's sign-off
configuration and shift-mode constraints, not locked limits. The scan
outputs leave through a lockup latch that opens at half the period, so the
abutted scan edge has budgets of its own (45% of the period out, 55% in),
derived in the specification, section 8.6.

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
    make views                             # hand-off views of both levels in build/views
    make own-checks                        # the project's own checks
    make -j2 signoff                       # both levels, sign-off and own checks
    make bench                             # all bench runs
    make model                             # transform and schedule models

Build output goes to `build/`, which is not part of the repository. The
hand-off views of the tile are `build/fdmt_tile/fdmt_tile.lef`,
`fdmt_tile_{slow,typical,fast}.lib`, `fdmt_tile_{slow,typical,fast}.spef`,
`fdmt_tile.sdc`, `fdmt_tile_pins.txt`, `8_final.gds` and `8_final.v`.
