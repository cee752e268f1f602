# Semeru-FDMT

The FDMT subsystem is the dedispersion stage of an FRB search back-end chip.
It dedisperses eight streams of 64 channels over 65 trial delays with a fast
dispersion-measure transform, on IHP SG13G2 at 117.5 MHz (8.51 ns). It is
built as two hardened levels: the tile `fdmt_tile` (two streams) is placed
four times, abutted, under the top `fdmt_top`, which holds 36 SRAMs, the
input and output ports, the register port and the block control.

![Routed top, cells coloured by unit](runs/028_top_units.png)

The routed top of run 028 (5060.16 x 3171.42 um) with its four abutted
tiles in pale blue along the north edge and its SRAMs hatched. The bank
feeders of columns 0 to 3 are orange, green, red and purple, the
corner-turn writers brown, the collector blue, the input port cyan, the
block control olive and the register port pink. Buffers and ties take the
unit of the cells they connect to, and the few left over are light grey.
The picture is drawn by `make BLOCK=fdmt_top unit-picture`
(`flow/lib/layout_image.py`).

## Sign-off state

Both levels are signed off in run 028 (`runs/028_clean_signoff.rst`),
`make -j2 signoff` from an empty build folder on a clean clone of commit
4b32436, with `signoff/pending` empty.

| Level | Sign-off verdict | Commit, run |
|---|---|---|
| `fdmt_tile` | SIGNOFF PASS, 27 checks passed; `--release` PASS, 29 passed | 4b32436, run 028 |
| `fdmt_top` | SIGNOFF PASS, 29 checks passed; `--release` PASS, 31 passed | 4b32436, run 028 |
| Project's own checks | 12 of 12 pass | 4b32436, run 028 |

The clone sat outside the main checkout, where sign-off finds no locked
limits, so the lock check of the sign-off runs read N/A; `signoff lock`
and the two `--release` runs, made in the main checkout on run 028's
build, compared the lock and passed. The tile's DRC ran 862 rules, the
kit's main rules and its extra decks, and the top's the 590 main rules
only; density was checked on neither level.

Release 1.1 is to be this state, built and judged on one commit from an
empty build folder. Since run 028 the tile's abstract carries its pins'
antenna areas (commit c4289ab), so the top's stages rebuild on it, and
the top's late sessions read their extraction before the constraints
(commit a3d24ca). Trial run 030 (`runs/030_top_antenna_trial.rst`)
rebuilt the top on a copy of run 028's build with both: 29 of its 30
sign-off checks passed, antennas among them with the tiles' inputs
checked, and the record check failed only because the number of excepted
endpoints differs from run 028's recorded 1,016 (1,022). All 13 own checks
passed. The release run has not run yet, and the figures below stay those
of run 028 until it has.

## Releases

Table 1 lists the releases. Their records and open items are in
`runs/releases.rst`.

| Release | Commit | Run | Verdicts |
|---|---|---|---|
| 1.0 | c3bb669 | 022 | `fdmt_tile` SIGNOFF PASS; `fdmt_top` SIGNOFF OPEN (parasitics, slack, clocks, electrical); own checks 11 of 12 |

## Targets

Table 2 compares the targets with the measured results, all from run
028. The tile's figures are the same as in release 1.0 (run 022).

| Target | Value | Measured | Commit, run | Status |
|---|---|---|---|---|
| Throughput | at most 1,850 cycles per block | 1,788 (`bench_block_cycles`, both levels) | 4b32436, run 028 | met |
| Tile bench, coverage | every run passes, 90% lines and branches | pass; 100%, 100% | 4b32436, run 028 | met |
| Tile mutants | 85% of all, 70% of control | 90% (27 of 30), 80% (16 of 20) | 4b32436, run 028 | met |
| Tile setup, func, slow | no negative slack | +0.118 ns (`bank_rdata_a_i[94]` to `aligned[94]`) | 4b32436, run 028 | met |
| Tile setup, shift | no negative slack | +1.008 ns at the east lockup latches | 4b32436, run 028 | met |
| Tile hold, every mode and corner | no negative slack | +0.049 ns at fast | 4b32436, run 028 | met |
| Tile DRC, LVS, antenna | clean | 0 violations on 862 rules (main and extra), LVS match, 0 antenna nets | 4b32436, run 028 | met |
| Tile electrical | Liberty's limits | pass | 4b32436, run 028 | met |
| Tile clock-pin slew at typical | at most 150 ps | 126.85 ps | 4b32436, run 028 | met |
| Tile static IR drop | 1.0% per rail | 0.066% VDD, 0.067% VSS | 4b32436, run 028 | met |
| Tile power, workload at typical | - | 15.129 mW | 4b32436, run 028 | measured |
| Tile outline | 577,000 to 590,000 um2 | 583,676 um2 (1215.84 x 480.06 um) | 4b32436, run 028 | met |
| Tile clock insertion at slow | 1.8 to 2.4 ns, 0.5 ns skew | 1.956 to 2.275 ns, skew 0.319 ns (`make own-clock-fdmt_tile`) | 4b32436, run 028 | met |
| Tile hold buffers | under 8% of cell area | 2.90% (`make own-hold-fdmt_tile`) | 4b32436, run 028 | met |
| Placed cells | about 69,000 in all (14,000 a tile, 13,000 top) | synthesized: 68,083 logic cells in all (`all_levels_cells`); placed: tile 19,410, top 37,943, 115,583 in all | 4b32436, run 028 | synthesized count met |
| Top bench, coverage, mutants | every run passes; 90% lines and branches; 85% of all, 70% of control | pass; 99.78%, 99.09%; 90% (27 of 30), 90% (18 of 20) | 4b32436, run 028 | met |
| Top setup, func, slow | no negative slack | +0.052 ns (`u_collector.read_ptr[0]` to the data pin of the `out_data[57]` output register; run 022: -0.062 ns, run 012: -0.528 ns) | 4b32436, run 028 | met |
| Top setup, shift; recovery | no negative slack | +12.379 ns in shift; recovery +0.429 ns at slow (run 012: -0.223 ns) | 4b32436, run 028 | met |
| Top hold, every mode and corner | no negative slack | +0.050 ns at fast in both modes (run 012: shift -0.238 ns) | 4b32436, run 028 | met |
| Top electrical | Liberty's limits | 0 pins over at every corner; worst slew 0.573 ns against 0.595 ns at slow, 0.359 ns against 0.38 ns at fast; worst capacitance 292.2 fF against 300 fF (run 025: 1 slew, 1 capacitance pin; run 022: 50, 19, 1 fanout) | 4b32436, run 028 | met |
| Top parasitics | every loaded net extracted | 0 of 37,370 nets without parasitics (run 025: 360 abutted nets) | 4b32436, run 028 | met |
| Top routing, antenna | 0 violations | pass, no global routing overflow; 0 antenna nets | 4b32436, run 028 | met |
| Top DRC, LVS | clean | 0 violations on the kit's 590 main rules (extra rules not run, the top's sign-off setting), LVS pass | 4b32436, run 028 | met on the main rules |
| Top static IR drop | 2.0% per rail | 0.081% VDD, 0.082% VSS | 4b32436, run 028 | met |
| Top power, workload at typical | - | 226.3 mW, of which 190.6 mW in the tiles and SRAMs | 4b32436, run 028 | measured |
| Top clock-pin slew at typical | at most 150 ps | 103.65 ps, 0 of 6,251 pins over (run 025: 163.11 ps, 1; run 012: 258.5 ps, 20) | 4b32436, run 028 | met |
| Top port skew at slow, func | at most 0.5 ns | 0.231 ns on 138 clk port registers (run 012: 0.520 ns); shift 0.379 ns against 1.2 ns | 4b32436, run 028 | met |
| Insertion through the hierarchy | at most 5.1 ns, 0.8 ns skew | 4.168 to 4.907 ns, skew 0.739 ns (`make own-clock-fdmt_top`); run 022: 4.036 to 4.897 ns, 0.860 ns | 4b32436, run 028 | met |
| Top hold buffers | under 10% | 3.90% (`make own-hold-fdmt_top`) | 4b32436, run 028 | met |
| Tile models against flat timing | within 3% of the period | 0.057 ns at `u_tile0/scan_in[3]` against 0.255 ns (`make own-flat`; run 025: 0.237 ns, with the abutted nets unextracted) | 4b32436, run 028 | met |
| Scan shift, both levels | every chain delivers the pattern | tile 4 chains of 826; top chains 0 to 3 of 3,305 through the tiles, 4 to 7 of 1,560 and 1,561 (`make own-scan-*`) | 4b32436, run 028 | met |
| Floorplans and outline | tiles abutted, keep-outs, pin edges, chains; 58% at placement | pass; 58.22% (`make own-floorplan-*`, `make own-outline`) | 4b32436, run 028 | met |
| Tile nets joined by abutment | every net of two tile pins is two touching pins with a strap inside them | 360 nets, one for each east pin facing a tile (`make own-abutment`) | 4b32436, run 028 | met |
| Four-state reset check | no unknown control output | 3 of 3 runs pass (`make own-four-state`) | 4b32436, run 028 | met |

The placed cell counts are the sign-off command's, and include the
antenna diodes. The locked limits give planned sizes of 28,000 cells for
the tile and 26,000 for the top, twice the statement of work's 14,000 and
13,000; scan, the clock trees, ties, hold buffers and diodes take the rest
(`make cell-classes`). The shift-mode budgets of the tile's ports are
partition budgets of the project, set in the tile's sign-off configuration
and shift-mode constraints, not locked limits. The scan outputs leave
through a lockup latch that opens at half the period, so the abutted scan
edge has budgets of its own (45% of the period out, 55% in), derived in
the specification, section 8.6.

## Open and not run

- Density was checked on neither level, and the kit's extra DRC rules did
  not run on the top. The chip's own DRC must cover both.
- The design review lists weaknesses that no test covers: the ECO's clock
  pads delay every load of a padded leaf, clock gates included (EC5), and
  a clock net of over 64 loads would stay over the fanout limit after one
  split (EC9, none in the design). Tile mutants 90 and 105 survive,
  since they only move the rise of STATUS.IDLE, for which the
  specification gives no cycle (`runs/029_reset_bench.rst`).
- The insertion figures count from the `clk` port driven by an
  sg13g2_buf_4, so the chip must time the top with its own clock source.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | FDMT specification: transform, schedule, bank map, clocks, resets, floorplan, sizes |
| `doc/interface.rst` | FDMT interface specification: ports, protocols, word orders, registers |
| `doc/design_review.rst` | Review findings with their fixes and the tests that cover them |
| `doc/integration.rst` | Integration notes: views, corners, clocks, resets, budgets, scan, pins, power |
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
In `build/views/fdmt_top`, `make views` puts the top's `fdmt_top.lef`,
`fdmt_top_{slow,typical,fast}.lib` and `fdmt_top_pins.txt` beside its SPEF, SDC, netlists and GDS.
