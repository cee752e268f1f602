# Semeru-FDMT

The FDMT subsystem is the dedispersion stage of an FRB search back-end chip.
It dedisperses eight streams of 64 channels over 65 trial delays with a fast
dispersion-measure transform, on IHP SG13G2 at 117.5 MHz (8.51 ns). It is
built as two hardened levels: the tile `fdmt_tile` (two streams) is placed
four times, abutted, under the top `fdmt_top`, which holds 36 SRAMs, the
input and output ports, the register port and the block control.

![Routed top, cells coloured by unit](runs/042_top_units.png)

The routed top of run 042 (5060.16 x 3167.64 um) with its four abutted
tiles in pale blue along the north edge and its SRAMs hatched. The bank
feeders of columns 0 to 3 are orange, green, red and purple, the
corner-turn writers brown, the collector blue, the input port cyan, the
block control olive and the register port pink. Buffers and ties take the
unit of the cells they connect to, and the few left over are light grey.
The picture is drawn by `make BLOCK=fdmt_top unit-picture`
(`flow/lib/layout_image.py`).

## Release 1.4

Release 1.4 is commit ff1312f, judged in run 043
(`runs/043_release.rst`). It is release 1.3's design and layout (run
042, commit dd290b3) with the top's timing models written again: the
views step now states each clock's insertion with the tiles' own
insertion included, where `write_timing_model` had counted the tiles'
clock pins as sinks, so release 1.3's slow model gave `clk` an earliest
insertion of 2.341 ns against 4.302 ns at the earliest flop (design
review, EC20). Release 1.4's slow model gives 4.229 to 4.968 ns, and
`make own-top-model` now compares the insertion too. The clone at ff1312f
used run 042's build folder: make rebuilt no stage, `make views` wrote
the views again (the tile's are the same, byte for byte), and both
levels' `signoff run --release` and the own checks ran on those
databases.

Table 1: Release 1.4 (run 043, commit ff1312f)

| Level | Sign-off verdict | Commit, run |
|---|---|---|
| `fdmt_tile` | `--release` PASS, 29 checks passed, lock and record included | ff1312f, run 043 |
| `fdmt_top` | `--release` PASS, 31 checks passed, lock and record included | ff1312f, run 043 |
| Own checks of the release commit | 15 of 15 pass (`make own-checks` on the same build) | ff1312f, run 043 |

Release 1.3 (commit dd290b3, run 042, `runs/042_release.rst`) was built
in one clean clone, its stages at the commits of the run's Table 1.1, and
the top's sign-off and the own checks ran as separate commands. Against
release 1.2 the register port's holding registers load only for
a transfer that begins outside the configuration reset, so that a request
met by `cfg_rst_n` is performed in full or not at all (FDMT
specification, section 6.2; design review, S3). The bench's
`test=reset_cfg` run switches the master's lines to another write in the
first cycle of 48 such resets and fails on release 1.2's RTL (17 of the
48 write the other entry). The tile's RTL is unchanged and its sign-off
figures repeat release 1.2's, and the top keeps release 1.2's stack: the 14.67 mm2 floorplan of run
037 routed, but its out_ready paths ended the ECO 1.43 ns short (run 039,
`runs/039_top_floorplan_i.rst`). The top's clock stage matches the clock
gates that the tree builder copies (design review, EC19), its final stage
pads the clock of registers that capture an input late (run 042, section
3), and release 1.3 carries the final stage's window pass, the scan stitcher's rule for
synchronizer first stages, the diodes beside macro inputs that a tile
drives, and the per-session view extraction. The tile's DRC ran 862
rules, the kit's main rules and its extra decks, and the top's the 590
main rules only. Density was read on both levels of release 1.3.

## Releases

Table 2 lists the releases. Their records and open items are in
`runs/releases.rst`.

| Release | Commit | Run | Verdicts |
|---|---|---|---|
| 1.0 | c3bb669 | 022 | `fdmt_tile` SIGNOFF PASS; `fdmt_top` SIGNOFF OPEN (parasitics, slack, clocks, electrical); own checks 11 of 12 |
| 1.1 | 430e4dc | 031 | `fdmt_tile` and `fdmt_top` SIGNOFF PASS, `--release` PASS on both; own checks 13 of 13; the GDS antenna check written after it fails on the top |
| 1.2 | 256f6ac | 035 | `fdmt_tile` and `fdmt_top` `--release` PASS on both; own checks 14 of 15 in the release command and `own-top-model` passing when run again alone; the GDS antenna check passes on both levels |
| 1.3 | dd290b3 | 042 | `fdmt_tile` and `fdmt_top` SIGNOFF PASS, `--release` PASS on both; own checks 15 of 15 beside the sign-off; the register port mended |
| 1.4 | ff1312f | 043 | `fdmt_tile` and `fdmt_top` `--release` PASS on both; own checks 15 of 15; release 1.3's layout with the top models' clock insertion mended |

## Targets

Table 3 compares the targets with the measured results of release 1.4,
whose databases are release 1.3's. The figures come from run 042 at
commit dd290b3, which run 043 at ff1312f repeated on the same databases,
and the top models' row from run 043. The tile's figures repeat release
1.2's, and release 1.2's top figures are beside run 042's in that run's
record.

| Target | Value | Measured | Commit, run | Status |
|---|---|---|---|---|
| Throughput | at most 1,850 cycles per block | 1,788 (`bench_block_cycles`, both levels) | dd290b3, run 042 | met |
| Tile bench, coverage | every run passes, 90% lines and branches | pass, 12 runs; 100%, 100% | dd290b3, run 042 | met |
| Tile mutants | 85% of all, 70% of control | 90% (27 of 30), 80% (16 of 20) | dd290b3, run 042 | met |
| Tile setup, func, slow | no negative slack | +0.164 ns (`bank_rdata_a_i[85]` to `aligned[101]`) | dd290b3, run 042 | met |
| Tile setup, shift | no negative slack | +1.031 ns at the east lockup latches | dd290b3, run 042 | met |
| Tile hold, every mode and corner | no negative slack | +0.034 ns at fast | dd290b3, run 042 | met |
| Tile DRC, LVS, antenna | clean | 0 violations on 862 rules (main and extra), LVS match, 0 antenna nets | dd290b3, run 042 | met |
| Tile electrical | Liberty's limits | pass | dd290b3, run 042 | met |
| Tile clock-pin slew at typical | at most 150 ps | 80.98 ps | dd290b3, run 042 | met |
| Tile static IR drop | 1.0% per rail | 0.065% | dd290b3, run 042 | met |
| Tile power, workload at typical | - | 14.937 mW | dd290b3, run 042 | measured |
| Tile outline | 577,000 to 590,000 um2 | 583,676 um2 (1215.84 x 480.06 um) | dd290b3, run 042 | met |
| Tile clock insertion at slow | 1.8 to 2.4 ns, 0.5 ns skew | 1.946 to 2.278 ns, skew 0.332 ns (`make own-clock-fdmt_tile`) | dd290b3, run 042 | met |
| Tile hold buffers | under 8% of cell area | 2.65% (`make own-hold-fdmt_tile`) | dd290b3, run 042 | met |
| Placed cells | about 69,000 in all (14,000 a tile, 13,000 top) | synthesized: 68,009 logic cells in all (`all_levels_cells`); placed: tile 20,077, top 38,109, 118,417 in all | dd290b3, run 042 | synthesized count met |
| Size check | synthesized cells, buffers and ties aside, at most 1.5 times the planned 14,000 and 13,000 | tile 12,563 of at most 21,000; top 17,757 of at most 19,500 | dd290b3, run 042 | met |
| Top outline | - | 5060.16 x 3167.64 um, 16.03 mm2, 54.1% of the core covered | dd290b3, run 042 | measured |
| Top bench, coverage, mutants | every run passes; 90% lines and branches; 85% of all, 70% of control | pass, 12 runs (16 items); 99.78%, 99.70%; 93% (28 of 30), 95% (19 of 20) | dd290b3, run 042 | met |
| Top setup, func, slow | no negative slack | +0.0002 ns (`out_ready` to `out_data[26]`; release 1.2: +0.067 ns) | dd290b3, run 042 | met, with no margin |
| Top setup, shift; recovery | no negative slack | +11.657 ns in shift; recovery +0.313 ns at slow | dd290b3, run 042 | met |
| Top hold, every mode and corner | no negative slack | +0.050 ns at fast in both modes | dd290b3, run 042 | met |
| Top electrical | Liberty's limits | 0 pins over at every corner; worst slew 0.568 ns against 0.595 ns at slow, 0.299 ns against 0.38 ns at fast; worst capacitance 58.89 fF against 64 fF at a corner-turn SRAM output | dd290b3, run 042 | met |
| Top parasitics | every loaded net extracted | 0 of 37,166 nets without parasitics | dd290b3, run 042 | met |
| Top routing, antenna | 0 violations | pass, no global routing overflow; 0 antenna nets, the tiles' inputs checked through their abstract | dd290b3, run 042 | met |
| Antenna ratios in the GDS, diodes counted from the layer that joins them | at most 200 (a ratio up to 220 stands) | tile: 2 gate shapes at 200.01; top: 14 gate shapes over 200, none over 220, worst 204.66 (`make own-antenna-gds-*`) | dd290b3, run 042 | met (release 1.2: top 28 gate shapes over 200, worst 218.33) |
| Top DRC, LVS | clean | 0 violations on the kit's 590 main rules (extra rules not run, the top's sign-off setting), LVS pass | dd290b3, run 042 | met on the main rules |
| Top static IR drop | 2.0% per rail | 0.091% | dd290b3, run 042 | met |
| Top power, workload at typical | - | 227.9 mW, of which 191.9 mW in the tiles and SRAMs | dd290b3, run 042 | measured |
| Top clock-pin slew at typical | at most 150 ps | 108.58 ps, 0 of 6,251 pins over | dd290b3, run 042 | met |
| Top port skew at slow, func | at most 0.5 ns | 0.330 ns on 138 clk port registers (release 1.2: 0.186 ns, before the final stage padded output registers); shift 0.486 ns against 1.2 ns | dd290b3, run 042 | met |
| Insertion through the hierarchy | at most 5.1 ns, 0.8 ns skew | 4.302 to 5.040 ns, skew 0.738 ns (`make own-clock-fdmt_top`) | dd290b3, run 042 | met |
| Top hold buffers | under 10% | 2.91% (`make own-hold-fdmt_top`) | dd290b3, run 042 | met |
| Tile models against flat timing | within 3% of the period | 0.056 ns at `u_tile2/bank_addr_o[6]` against 0.255 ns (`make own-flat`) | dd290b3, run 042 | met |
| Top models against the top's own timing | within 3% of the period | 0.041 ns at slow (hold of `scan_in[4]`), 0.023 ns at typical, 0.012 ns at fast, against 0.255 ns; clock insertion within 0.036 ns (`make own-top-model`) | ff1312f, run 043 | met |
| Scan shift, both levels | every chain delivers the pattern | tile 4 chains of 826; top chains 0 to 3 of 3,305 through the tiles, 4 to 7 of 1,560 and 1,561 (`make own-scan-*`) | dd290b3, run 042 | met |
| Floorplans and outline | tiles abutted, keep-outs, pin edges, chains; 58% at placement | pass; tile 58.89%, the pin diodes counted; top 16.03 mm2, at most 16.1 mm2 (`make own-floorplan-*`, `make own-outline`) | dd290b3, run 042 | met |
| Tile nets joined by abutment | every net of two tile pins is two touching pins with a strap inside them | 360 nets, one for each east pin facing a tile (`make own-abutment`) | dd290b3, run 042 | met |
| Four-state reset check | no unknown control output | 3 of 3 runs pass (`make own-four-state`) | dd290b3, run 042 | met |
| Reset order at the holding gate | a falling `cfg_rst_n` closes the gate's enable ahead of every flop that it clears | leads of 0.201 ns at fast and 0.511 ns at slow, the least of three flops (`make own-reset-order`) | 21e16d1, run 043's databases (record, section 6) | met |

The placed cell counts are the sign-off command's, and include the
antenna diodes. The locked limits give planned sizes of 14,000 cells for
the tile and 13,000 for the top, the statement of work's figures, and the
size check passes a synthesized netlist of at most 1.5 times these
(21,000 and 19,500 cells, buffers and ties aside). Scan, the clock trees, ties, hold buffers and
diodes take the rest of the placed cells (`make cell-classes`). The shift-mode budgets of the tile's ports are
partition budgets of the project, set in the tile's sign-off configuration
and shift-mode constraints, not locked limits. The scan outputs leave
through a lockup latch that opens at half the period, so the abutted scan
edge has budgets of its own (45% of the period out, 55% in), derived in
the specification, section 8.6.

## Open and not run

- The top is 5060.16 x 3167.64 um (16.03 mm2), release 1.2's stack. A
  14.67 mm2 floorplan (SRAMs centred in their columns, runs 037 and 038)
  routed clean in run 039, but its out_ready paths ended the ECO 1.43 ns
  short, and no outline of 14.0 mm2 or less passed global routing in
  run 037 (`runs/037_floorplan_study.rst`).
- The ECO and final stages time the inputs from the reference register
  that their own session chooses. On run 040's ECO database that read
  the out_ready paths 0.44 ns worse than a session that reads the
  extraction first, as sign-off does, so their setup repair works on a
  pessimistic figure there.
- Sign-off checks no density, and the kit's extra DRC rules did not run
  on the top: run alone on release 1.3's top GDS they had not finished
  after 3 hours (`runs/043_release.rst`, section 7). The kit's density deck finds the metals under their global
  minimums on both levels, since the block holds no fill, and judges no
  window of the tile, which is shorter than a window (integration notes,
  section 11). It read both levels of release 1.3, the layout of release
  1.4: on the top 358 windows of Activ and Metal1 to Metal5 are under
  25%. The chip's own fill and DRC must cover both.
- The project's GDS antenna check lets ratios up to 220 stand against
  the limit of 200 (release 1.3's top: 14 gate shapes over 200, worst 204.66). The chip's own antenna check must read
  the GDS with the tiles in it.
- The design review lists weaknesses that no test covers: the ECO's clock
  pads delay every load of a padded leaf, clock gates included (EC5), a
  clock net of over 64 loads would stay over the fanout limit after one
  split (EC9, none in the design), and a buffer is left driving only
  diodes (EC14). Tile mutants 90 and 105 survive, since they only move
  the rise of STATUS.IDLE, for which the specification gives no cycle
  (`runs/029_reset_bench.rst`).
- The insertion figures count from the `clk` port driven by an
  sg13g2_buf_4, so the chip must time the top with its own clock source.
- The top models' clock insertion comes from OpenSTA's latency report,
  which does not count every tile clock pin as a sink, so the earliest
  `clk` figure that the models state lies 0.028 ns (slow) and 0.023 ns
  (fast) after the tiles' earliest flop as composed from the tiles'
  models (integration notes, section 2.6). Release 1.3's models state
  2.341 ns at slow, the tiles' clock pins, and must not be used to
  balance a clock tree.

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

`.ci/run` checks the tools and runs it. It runs the models, tries each
bad RTL copy of `tests/cases/bad_rtl` on `rtl/`, runs the sign-off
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
