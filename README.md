# Semeru-FDMT

The FDMT subsystem is the dedispersion stage of an FRB search back-end chip.
It dedisperses eight streams of 64 channels over 65 trial delays with a fast
dispersion-measure transform, on IHP SG13G2 at 117.5 MHz (8.51 ns). It is
built as two hardened levels: the tile `fdmt_tile` (two streams) is placed
four times, abutted, under the top `fdmt_top`, which holds 36 SRAMs, the
input and output ports, the register port and the block control.

![Routed top, cells coloured by unit](runs/035_top_units.png)

The routed top of run 035 (5060.16 x 3171.42 um) with its four abutted
tiles in pale blue along the north edge and its SRAMs hatched. The bank
feeders of columns 0 to 3 are orange, green, red and purple, the
corner-turn writers brown, the collector blue, the input port cyan, the
block control olive and the register port pink. Buffers and ties take the
unit of the cells they connect to, and the few left over are light grey.
The picture is drawn by `make BLOCK=fdmt_top unit-picture`
(`flow/lib/layout_image.py`).

## Release 1.2

Release 1.2 is commit 256f6ac, built and judged in run 035
(`runs/035_release.rst`): `make -j2 signoff` on a clean clone of that one
commit, from an empty build folder, beside the locked limits, with
`signoff/pending` empty.

Table 1: Release 1.2 (run 035, commit 256f6ac)

| Level | Sign-off verdict | Commit, run |
|---|---|---|
| `fdmt_tile` | SIGNOFF PASS, 28 checks passed, lock included; `--release` PASS, 29 passed | 256f6ac, run 035 |
| `fdmt_top` | SIGNOFF PASS, 30 checks passed, lock included; `--release` PASS, 31 passed (record compared) | 256f6ac, run 035 |
| Own checks of the release commit | 14 of 15 in the release command; `own-top-model` failed there on a race between two of its view sessions (a flow fault, fixed since in a789b1a) and passed when run again alone on the same build at the same commit | 256f6ac, run 035 |

Against release 1.1, each of the tile's 701 signal pins has an antenna
diode beside it, fixed at placement, so that the project's GDS antenna
check passes on the top with the tiles in it (release 1.1 failed it at
10 gate shapes). The ECO and final stages repair what the detailed
router leaves (`flow/lib/last_shorts.tcl`), and the top's ECO gives clock
sinks still over their slew behind a buf_16 a leaf of their own and pads
tiles whose clock pin comes early (design review, sections 6 and 7, EC12
and EC13). The tile's DRC ran 862 rules, the kit's main rules and its
extra decks, and the top's the 590 main rules only; density was checked
on neither level.

## Since release 1.2

Main differs from release 1.2 in the top's floorplan, in its final stage,
scan stitching and partition pin diodes, and in the views script, and no
release has been built on these changes yet.

- The top is 5060.16 x 2899.26 um (14.67 mm2, against 16.05 mm2), with
  its SRAMs centred in their columns between two vertical channels and
  its channels sized from the wires they carried in release 1.2
  (specification, section 7, Table 7.1). Run 037
  (`runs/037_floorplan_study.rst`) placed and globally routed eleven
  floorplans. Those under 14.0 mm2 failed at global routing or placement,
  with 20,000 to 67,000 overflows left after 30 rounds, and the chosen
  one ended with 152. Run 038 (`runs/038_top_floorplan_trial.rst`) built
  it to GDS on release 1.2's tile: setup +0.065 ns, hold +0.050 ns,
  hierarchy skew 0.742 ns, top models within 0.052 ns, 226.7 mW. Its
  sign-off run failed on `crossings` (a lockup latch after a
  synchronizer's first stage) and one clock pin at 156.91 ps at typical,
  and the project's GDS antenna check failed at the corner-turn SRAMs
  (worst ratio 239.23 against 220), where the tiles drive two address
  pins of each of two corner turns with no cell or diode between them.
  Commits 70013ac and ab49a97 fix the three causes in the flow, and no
  build has run those fixes from placement.
- The top's final stage reads the window of the clock through the
  hierarchy on the final wires and pads the sinks ahead of it again
  (commit fac11ed, run 036, design review EC15).
- Each view session extracts into files of its own (commit a789b1a),
  which fixes the race that failed `own-top-model` inside release 1.2's
  command.
- The bench is locked beside the limits, and the list of open items is
  `tb/pending`.
- `make density` reads the kit's density deck on both levels' GDS
  (integration notes, section 11, from release 1.2), and the tile fast
  model's larger input hold times are traced to the tile's hold repair
  margin, not to the pin diodes' load (integration notes, section 2.3).

## Releases

Table 2 lists the releases. Their records and open items are in
`runs/releases.rst`.

| Release | Commit | Run | Verdicts |
|---|---|---|---|
| 1.0 | c3bb669 | 022 | `fdmt_tile` SIGNOFF PASS; `fdmt_top` SIGNOFF OPEN (parasitics, slack, clocks, electrical); own checks 11 of 12 |
| 1.1 | 430e4dc | 031 | `fdmt_tile` and `fdmt_top` SIGNOFF PASS, `--release` PASS on both; own checks 13 of 13; the GDS antenna check written after it fails on the top |
| 1.2 | 256f6ac | 035 | `fdmt_tile` and `fdmt_top` `--release` PASS on both; own checks 14 of 15 in the release command and `own-top-model` passing when run again alone; the GDS antenna check passes on both levels |

## Targets

Table 3 compares the targets with the measured results of release 1.2,
all from run 035 at commit 256f6ac. Release 1.1's figures are beside them
in the run's record.

| Target | Value | Measured | Commit, run | Status |
|---|---|---|---|---|
| Throughput | at most 1,850 cycles per block | 1,788 (`bench_block_cycles`, both levels) | 256f6ac, run 035 | met |
| Tile bench, coverage | every run passes, 90% lines and branches | pass, 12 runs; 100%, 100% | 256f6ac, run 035 | met |
| Tile mutants | 85% of all, 70% of control | 90% (27 of 30), 80% (16 of 20) | 256f6ac, run 035 | met |
| Tile setup, func, slow | no negative slack | +0.164 ns (`bank_rdata_a_i[85]` to `aligned[101]`) | 256f6ac, run 035 | met |
| Tile setup, shift | no negative slack | +1.031 ns at the east lockup latches | 256f6ac, run 035 | met |
| Tile hold, every mode and corner | no negative slack | +0.034 ns at fast | 256f6ac, run 035 | met |
| Tile DRC, LVS, antenna | clean | 0 violations on 862 rules (main and extra), LVS match, 0 antenna nets | 256f6ac, run 035 | met |
| Tile electrical | Liberty's limits | pass | 256f6ac, run 035 | met |
| Tile clock-pin slew at typical | at most 150 ps | 80.98 ps | 256f6ac, run 035 | met |
| Tile static IR drop | 1.0% per rail | 0.065% | 256f6ac, run 035 | met |
| Tile power, workload at typical | - | 14.937 mW | 256f6ac, run 035 | measured |
| Tile outline | 577,000 to 590,000 um2 | 583,676 um2 (1215.84 x 480.06 um) | 256f6ac, run 035 | met |
| Tile clock insertion at slow | 1.8 to 2.4 ns, 0.5 ns skew | 1.946 to 2.278 ns, skew 0.332 ns (`make own-clock-fdmt_tile`) | 256f6ac, run 035 | met |
| Tile hold buffers | under 8% of cell area | 2.65% (`make own-hold-fdmt_tile`) | 256f6ac, run 035 | met |
| Placed cells | about 69,000 in all (14,000 a tile, 13,000 top) | synthesized: 68,083 logic cells in all (`all_levels_cells`); placed: tile 20,077, top 38,505, 118,813 in all | 256f6ac, run 035 | synthesized count met |
| Top bench, coverage, mutants | every run passes; 90% lines and branches; 85% of all, 70% of control | pass, 12 runs; 99.78%, 99.70%; 93% (28 of 30), 95% (19 of 20) | 256f6ac, run 035 | met |
| Top setup, func, slow | no negative slack | +0.067 ns (`u_tile2/bank_we_o[0]` to a read gate enable of column 2; release 1.1: +0.061 ns) | 256f6ac, run 035 | met |
| Top setup, shift; recovery | no negative slack | +12.091 ns in shift; recovery +1.152 ns at slow | 256f6ac, run 035 | met |
| Top hold, every mode and corner | no negative slack | +0.050 ns at fast in both modes | 256f6ac, run 035 | met |
| Top electrical | Liberty's limits | 0 pins over at every corner; worst slew 0.574 ns against 0.595 ns at slow, 0.300 ns against 0.38 ns at fast; worst capacitance 292.5 fF against 300 fF | 256f6ac, run 035 | met |
| Top parasitics | every loaded net extracted | 0 of 37,981 nets without parasitics | 256f6ac, run 035 | met |
| Top routing, antenna | 0 violations | pass, no global routing overflow; 0 antenna nets, the tiles' inputs checked through their abstract | 256f6ac, run 035 | met |
| Antenna ratios in the GDS, diodes counted from the layer that joins them | at most 200 (a ratio up to 220 stands) | tile: 2 gate shapes at 200.01; top: 28 gate shapes over 200, none over 220, worst 218.33 (`make own-antenna-gds-*`) | 256f6ac, run 035 | met (release 1.1: top 10 gate shapes over 220, worst 495.21) |
| Top DRC, LVS | clean | 0 violations on the kit's 590 main rules (extra rules not run, the top's sign-off setting), LVS pass | 256f6ac, run 035 | met on the main rules |
| Top static IR drop | 2.0% per rail | 0.090% | 256f6ac, run 035 | met |
| Top power, workload at typical | - | 228.8 mW, of which 191.9 mW in the tiles and SRAMs | 256f6ac, run 035 | measured |
| Top clock-pin slew at typical | at most 150 ps | 114.71 ps, 0 of 6,251 pins over | 256f6ac, run 035 | met |
| Top port skew at slow, func | at most 0.5 ns | 0.186 ns on 138 clk port registers; shift 0.525 ns against 1.2 ns | 256f6ac, run 035 | met |
| Insertion through the hierarchy | at most 5.1 ns, 0.8 ns skew | 4.119 to 4.909 ns, skew 0.790 ns (`make own-clock-fdmt_top`) | 256f6ac, run 035 | met, 10 ps to spare |
| Top hold buffers | under 10% | 3.48% (`make own-hold-fdmt_top`) | 256f6ac, run 035 | met |
| Tile models against flat timing | within 3% of the period | 0.060 ns at `u_tile1/bank_addr_o[6]` against 0.255 ns (`make own-flat`) | 256f6ac, run 035 | met |
| Top models against the top's own timing | within 3% of the period | 0.040 ns at slow (`out_data[42]`), 0.022 ns at typical, 0.012 ns at fast, against 0.255 ns (`make own-top-model`, run again alone after the release command) | 256f6ac, run 035 | met |
| Scan shift, both levels | every chain delivers the pattern | tile 4 chains of 826; top chains 0 to 3 of 3,305 through the tiles, 4 to 7 of 1,560 and 1,561 (`make own-scan-*`) | 256f6ac, run 035 | met |
| Floorplans and outline | tiles abutted, keep-outs, pin edges, chains; 58% at placement | pass; 58.89%, the pin diodes counted (`make own-floorplan-*`, `make own-outline`) | 256f6ac, run 035 | met |
| Tile nets joined by abutment | every net of two tile pins is two touching pins with a strap inside them | 360 nets, one for each east pin facing a tile (`make own-abutment`) | 256f6ac, run 035 | met |
| Four-state reset check | no unknown control output | 3 of 3 runs pass (`make own-four-state`) | 256f6ac, run 035 | met |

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

- The top's die area goal (at most 14.0 mm2, `signoff/fdmt_top.toml`)
  is not met. The smallest floorplan that global routing closed is
  14.67 mm2 (run 037). The horizontal wiring of slot 0's pin channel and
  of the logic channel, and the vertical channels beside slot 0, limit
  it. Moving the corner turns out of the stack was not tried. The goal
  stands in `tb/pending`.
- Run 038's GDS antenna check fails at 26 gate shapes inside the
  corner-turn SRAMs of columns 0 and 3 (worst 239.23); the fix (commit
  ab49a97) is untried in a build.
- `own-top-model` failed inside release 1.2's command on a race between
  two view sessions, fixed since in commit a789b1a. Release 1.2's
  hierarchy skew has 10 ps to spare (0.790 ns against 0.8 ns); the final
  stage's window pass (commit fac11ed) has not been in a release.
- Sign-off checks no density, and the kit's extra DRC rules did not run
  on the top. The kit's density deck, run on release 1.2's GDS after that
  release, finds the metals under their global minimums on both levels,
  since the block holds no fill, and judges no window of the tile, which
  is shorter than a window (integration notes, section 11). The chip's
  own fill and DRC must cover both.
- The project's GDS antenna check passes on release 1.2 with ratios up
  to 218.33, which the check lets stand (up to 220). The chip's own
  antenna check must read the GDS with the tiles in it.
- The top's 54 more excepted endpoints than release 1.1 are 27 more
  antenna diodes on one reset net, put there by the routing stage's
  antenna repair (run 033, section 7; design review EC14).
- The design review lists weaknesses that no test covers: the ECO's clock
  pads delay every load of a padded leaf, clock gates included (EC5), a
  clock net of over 64 loads would stay over the fanout limit after one
  split (EC9, none in the design), and a buffer is left driving only
  diodes (EC14). Tile mutants 90 and 105 survive, since they only move
  the rise of STATUS.IDLE, for which the specification gives no cycle
  (`runs/029_reset_bench.rst`).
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
