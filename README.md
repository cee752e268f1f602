# Semeru-FDMT

The FDMT subsystem is the dedispersion stage of an FRB search back-end chip.
It dedisperses eight streams of 64 channels over 65 trial delays with a fast
dispersion-measure transform, on IHP SG13G2 at 117.5 MHz (8.51 ns). It is
built as two hardened levels: the tile `fdmt_tile` (two streams) is placed
four times, abutted, under the top `fdmt_top`, which holds 36 SRAMs, the
input and output ports, the register port and the block control.

![Routed top, cells coloured by unit](runs/031_top_units.png)

The routed top of run 031 (5060.16 x 3171.42 um) with its four abutted
tiles in pale blue along the north edge and its SRAMs hatched. The bank
feeders of columns 0 to 3 are orange, green, red and purple, the
corner-turn writers brown, the collector blue, the input port cyan, the
block control olive and the register port pink. Buffers and ties take the
unit of the cells they connect to, and the few left over are light grey.
The picture is drawn by `make BLOCK=fdmt_top unit-picture`
(`flow/lib/layout_image.py`).

## Release 1.1

Release 1.1 is commit 430e4dc, built and judged in run 031
(`runs/031_release.rst`): `make -j2 signoff` on a clean clone of that one
commit, from an empty build folder, beside the locked limits, with
`signoff/pending` empty.

| Level | Sign-off verdict | Commit, run |
|---|---|---|
| `fdmt_tile` | SIGNOFF PASS, 28 checks passed, lock included; `--release` PASS, 29 passed | 430e4dc, run 031 |
| `fdmt_top` | SIGNOFF PASS, 30 checks passed, lock included; `--release` PASS, 31 passed | 430e4dc, run 031 |
| Own checks of the release commit | 13 of 13 pass | 430e4dc, run 031 |
| GDS antenna check, written after the release | tile passes; the top fails, 10 gate shapes over 220 against the limit of 200, worst 495 | 7778596 on run 031's GDS |

The tile's DRC ran 862 rules, the kit's main rules and its extra decks,
and the top's the 590 main rules only; density was checked on neither
level. The tile's layout is the same as run 028's. The top was rebuilt:
the tile's abstract now carries its pins' antenna areas, so that the
top's antenna check in sign-off judges the nets into the tiles by their
pins' areas, and the top's late sessions read their extraction before the
constraints.

The GDS antenna check (`make own-antenna-gds-fdmt_top`) counts each
diode from the layer at which it joins the gate. It finds what the
database check cannot see across the tiles' edges: tile outputs whose
driver reaches the pin through a higher layer, and nets between abutted
tiles whose metal adds up on both sides. The causes and the fix are in
the design review, section 6; the fix is on in main since release 1.1
and was tried on both levels in run 032.

## Since release 1.1

Main differs from release 1.1 in the flow. Each of the tile's 701 signal
pins gets an antenna diode fixed beside it at placement
(`own_pin_diodes`), the ECO and final stages and the top's closure rounds
repair violations that the detailed router leaves (`flow/lib/last_shorts.tcl`,
design review, section 7), and the top's ECO gives clock sinks still over
their slew behind a buf_16 a leaf of their own in its second round and
pads tiles whose clock pin comes early.

Run 033 (`runs/033_release_attempt.rst`) was meant as release 1.2:
`make -j2 signoff` on a clean clone of commit b69df71, from an empty
build folder, beside the locked limits. It is not a release, since the
top failed. Table 1 gives its verdicts.

Table 1: Release 1.2 attempt (run 033, commit b69df71)

| Check | Run 033 | Run 031 (release 1.1) |
|---|---|---|
| `fdmt_tile` sign-off | SIGNOFF PASS, 28 passed, lock included; `--release` PASS, 29 passed; setup +0.164 ns, hold +0.034 ns | SIGNOFF PASS; +0.118 ns, +0.049 ns |
| `fdmt_top` sign-off | SIGNOFF FAIL, 29 passed; clocks fails on one clock pin of 6,251 at 153.64 ps at typical against 150 ps; setup +0.058 ns, hold +0.045 ns | SIGNOFF PASS; +0.061 ns, +0.050 ns |
| GDS antenna check, top | pass: 24 gate shapes over 200, none over 220, worst 218.33 | fails: 10 gate shapes over 220, worst 495.21 |
| Insertion through the hierarchy (`make own-clock-fdmt_top`) | fails: 4.028 to 4.916 ns, skew 0.889 ns against 0.8 ns | 4.155 to 4.863 ns, 0.709 ns |
| Own checks | 14 of 15 pass; `own-clock-fdmt_top` fails | 13 of 13 (the GDS antenna checks were written after it) |

Commits ced5af7 and bd49d9f give the top's ECO the two fixes that run
033 calls for (its record, sections 4 and 5). Run 034 tried them on a
copy of run 033's build, from the top's ECO on
(`runs/034_top_clock_trial.rst`): every design check of the top's
sign-off passed, clocks included (worst clock pin 114.71 ps at typical),
and only the record check failed, on 1,076 excepted endpoints against
release 1.1's 1,022, which run 033 already had and which were not traced.
`make own-clock-fdmt_top` passed at 4.119 to 4.909 ns, skew 0.790 ns.
The GDS antenna check passed (28 gate shapes over 200, none over 220). It is a trial, not a release; release 1.2 still needs
`make -j2 signoff` on one commit from an empty build folder.

## Releases

Table 2 lists the releases. Their records and open items are in
`runs/releases.rst`.

| Release | Commit | Run | Verdicts |
|---|---|---|---|
| 1.0 | c3bb669 | 022 | `fdmt_tile` SIGNOFF PASS; `fdmt_top` SIGNOFF OPEN (parasitics, slack, clocks, electrical); own checks 11 of 12 |
| 1.1 | 430e4dc | 031 | `fdmt_tile` and `fdmt_top` SIGNOFF PASS, `--release` PASS on both; own checks 13 of 13; the GDS antenna check written after it fails on the top |

## Targets

Table 3 compares the targets with the measured results of release 1.1, all from run 031
at commit 430e4dc (the GDS antenna row: the check of commit 7778596 on
run 031's GDS). Run 028's figures are beside them in the run's record.

| Target | Value | Measured | Commit, run | Status |
|---|---|---|---|---|
| Throughput | at most 1,850 cycles per block | 1,788 (`bench_block_cycles`, both levels) | 430e4dc, run 031 | met |
| Tile bench, coverage | every run passes, 90% lines and branches | pass, 12 runs; 100%, 100% | 430e4dc, run 031 | met |
| Tile mutants | 85% of all, 70% of control | 90% (27 of 30), 80% (16 of 20) | 430e4dc, run 031 | met |
| Tile setup, func, slow | no negative slack | +0.118 ns (`bank_rdata_a_i[94]` to `aligned[94]`) | 430e4dc, run 031 | met |
| Tile setup, shift | no negative slack | +1.008 ns at the east lockup latches | 430e4dc, run 031 | met |
| Tile hold, every mode and corner | no negative slack | +0.049 ns at fast | 430e4dc, run 031 | met |
| Tile DRC, LVS, antenna | clean | 0 violations on 862 rules (main and extra), LVS match, 0 antenna nets | 430e4dc, run 031 | met |
| Tile electrical | Liberty's limits | pass | 430e4dc, run 031 | met |
| Tile clock-pin slew at typical | at most 150 ps | 126.85 ps | 430e4dc, run 031 | met |
| Tile static IR drop | 1.0% per rail | 0.066% VDD, 0.066% VSS | 430e4dc, run 031 | met |
| Tile power, workload at typical | - | 15.027 mW (over a workload run 4,300 ns longer than run 028's, layout unchanged) | 430e4dc, run 031 | measured |
| Tile outline | 577,000 to 590,000 um2 | 583,676 um2 (1215.84 x 480.06 um) | 430e4dc, run 031 | met |
| Tile clock insertion at slow | 1.8 to 2.4 ns, 0.5 ns skew | 1.956 to 2.275 ns, skew 0.319 ns (`make own-clock-fdmt_tile`) | 430e4dc, run 031 | met |
| Tile hold buffers | under 8% of cell area | 2.90% (`make own-hold-fdmt_tile`) | 430e4dc, run 031 | met |
| Placed cells | about 69,000 in all (14,000 a tile, 13,000 top) | synthesized: 68,083 logic cells in all (`all_levels_cells`); placed: tile 19,410, top 37,938, 115,578 in all | 430e4dc, run 031 | synthesized count met |
| Top bench, coverage, mutants | every run passes; 90% lines and branches; 85% of all, 70% of control | pass, 12 runs; 99.78%, 99.70%; 93% (28 of 30), 95% (19 of 20) | 430e4dc, run 031 | met |
| Top setup, func, slow | no negative slack | +0.061 ns (`g_column[1].u_bank_feeder.pick_a[2]` to `u_tile1/bank_rdata_a_i[22]`; run 028: +0.052 ns, run 022: -0.062 ns) | 430e4dc, run 031 | met |
| Top setup, shift; recovery | no negative slack | +12.366 ns in shift; recovery +0.550 ns at slow | 430e4dc, run 031 | met |
| Top hold, every mode and corner | no negative slack | +0.050 ns at fast in both modes | 430e4dc, run 031 | met |
| Top electrical | Liberty's limits | 0 pins over at every corner; worst slew 0.576 ns against 0.595 ns at slow, 0.341 ns against 0.38 ns at fast; worst capacitance 292.4 fF against 300 fF | 430e4dc, run 031 | met |
| Top parasitics | every loaded net extracted | 0 of 37,363 nets without parasitics | 430e4dc, run 031 | met |
| Top routing, antenna | 0 violations | pass, no global routing overflow; 0 antenna nets, the tiles' inputs checked through their abstract | 430e4dc, run 031 | met |
| Antenna ratios in the GDS, diodes counted from the layer that joins them | at most 200 (a ratio up to 220 stands) | tile: 2 gate shapes at 200.93; top: 27 gate shapes over 200, 10 of them over 220, worst 495.21 (`make own-antenna-gds-*`) | 7778596 on run 031's GDS | tile met; top not met |
| Top DRC, LVS | clean | 0 violations on the kit's 590 main rules (extra rules not run, the top's sign-off setting), LVS pass | 430e4dc, run 031 | met on the main rules |
| Top static IR drop | 2.0% per rail | 0.085% VDD, 0.081% VSS | 430e4dc, run 031 | met |
| Top power, workload at typical | - | 227.5 mW, of which 192.2 mW in the tiles and SRAMs | 430e4dc, run 031 | measured |
| Top clock-pin slew at typical | at most 150 ps | 104.33 ps, 0 of 6,251 pins over | 430e4dc, run 031 | met |
| Top port skew at slow, func | at most 0.5 ns | 0.202 ns on 138 clk port registers; shift 0.369 ns against 1.2 ns | 430e4dc, run 031 | met |
| Insertion through the hierarchy | at most 5.1 ns, 0.8 ns skew | 4.155 to 4.863 ns, skew 0.709 ns (`make own-clock-fdmt_top`) | 430e4dc, run 031 | met |
| Top hold buffers | under 10% | 3.92% (`make own-hold-fdmt_top`) | 430e4dc, run 031 | met |
| Tile models against flat timing | within 3% of the period | 0.049 ns at `u_tile2/bank_wdata_o[47]` against 0.255 ns (`make own-flat`) | 430e4dc, run 031 | met |
| Top models against the top's own timing | within 3% of the period | 0.039 ns at slow (`out_data[37]`), 0.022 ns at typical, 0.012 ns at fast, against 0.255 ns (`make own-top-model`) | 430e4dc, run 031 | met |
| Scan shift, both levels | every chain delivers the pattern | tile 4 chains of 826; top chains 0 to 3 of 3,305 through the tiles, 4 to 7 of 1,560 and 1,561 (`make own-scan-*`) | 430e4dc, run 031 | met |
| Floorplans and outline | tiles abutted, keep-outs, pin edges, chains; 58% at placement | pass; 58.22% (`make own-floorplan-*`, `make own-outline`) | 430e4dc, run 031 | met |
| Tile nets joined by abutment | every net of two tile pins is two touching pins with a strap inside them | 360 nets, one for each east pin facing a tile (`make own-abutment`) | 430e4dc, run 031 | met |
| Four-state reset check | no unknown control output | 3 of 3 runs pass (`make own-four-state`) | 430e4dc, run 031 | met |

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

- Release 1.1's top GDS breaks the antenna rule at 10 gate shapes (five
  cells) by the project's GDS check, which the sign-off command's database
  check passes: two top hold buffers on nets that a tile drives, whose
  driver joins its pin only through a higher layer inside the tile (495 and
  220.2), and one hold buffer in each of tiles 1 to 3 on a net driven by
  the previous tile through abutment (329.9). The fix, an antenna diode
  fixed at each of the tile's signal pins at placement, is on in main; in
  run 033 the top's GDS passes with it (worst 218.33), but that run's top
  failed sign-off on one clock pin and no release has been built on it.
  The chip's own antenna check must read the GDS with the tiles in it.
- Sign-off checks no density, and the kit's extra DRC rules did not run
  on the top. The kit's density deck, run on release 1.1's GDS after the
  release, finds the metals under their global minimums on both levels,
  since the block holds no fill (integration notes, section 11). The
  chip's own fill and DRC must cover both.
- Not traced: the pin-diode tile's fast model asks up to 0.294 ns more
  hold at some inputs than release 1.1's (run 032, section 4). Run 033's
  54 more excepted endpoints are 27 more antenna diodes on one reset net,
  put there by the routing stage's antenna repair (run 033, section 7;
  design review EC14).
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
