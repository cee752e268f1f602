.. ---------------------------------------------------------------------------
.. releases.rst
.. Releases of the FDMT subsystem and their open items
.. ---------------------------------------------------------------------------

=============
FDMT Releases
=============

1 Releases
==========

A release is one commit whose databases ``signoff run --release`` judges
on both levels, with its run record in this folder, which says how the
databases were built: releases 1.0 to 1.2 by ``make -j2 signoff`` from an
empty build folder, release 1.3 stage by stage in one clean clone, and
release 1.4 on release 1.3's databases. Table 1 lists the releases.

=======  =======  ===  =====================================================
Release  Commit   Run  Verdicts
=======  =======  ===  =====================================================
1.0      c3bb669  022  ``fdmt_tile`` SIGNOFF PASS (28 passed), ``--release``
                       PASS (29); ``fdmt_top`` SIGNOFF OPEN (26 passed; open:
                       parasitics, slack, clocks, electrical); own checks 11
                       of 12 (``own-clock-fdmt_top`` fails on skew)
1.1      430e4dc  031  ``fdmt_tile`` SIGNOFF PASS (28 passed), ``--release``
                       PASS (29); ``fdmt_top`` SIGNOFF PASS (30 passed),
                       ``--release`` PASS (31); own checks 13 of 13; the GDS
                       antenna check written after it fails on the top
1.2      256f6ac  035  ``fdmt_tile`` SIGNOFF PASS (28 passed), ``--release``
                       PASS (29); ``fdmt_top`` SIGNOFF PASS (30 passed),
                       ``--release`` PASS (31); own checks 14 of 15 in
                       the release command, ``own-top-model`` passing
                       when run again alone (a race in writing views);
                       the GDS antenna check passes on both levels
1.3      dd290b3  042  ``fdmt_tile`` SIGNOFF PASS (29 passed), ``--release``
                       PASS (29); ``fdmt_top`` SIGNOFF PASS (30 passed),
                       ``--release`` PASS (31); own
                       checks 15 of 15 beside the sign-off; the register
                       port's holding registers mended; stages built at
                       the commits of run 042's Table 1.1
1.4      ff1312f  043  ``fdmt_tile`` ``--release`` PASS (29); ``fdmt_top``
                       ``--release`` PASS (31); own checks 15 of 15;
                       release 1.3's databases, with the top models'
                       clock insertion written with the tiles' own
=======  =======  ===  =====================================================

2 Release 1.0
=============

Release 1.0 is commit c3bb669, judged in run 022 from an empty build
folder. ``.ci/run`` passes on a clean clone of it with an empty HOME. The
tile's stages were built at commit c2fdab8 and the top's at 9f0e623
(placement to routing) and d561d37 (ECO and final stage). None of the
later commits up to c3bb669 changes an input of those stages, only
``signoff/pending`` and documents, so ``make`` finds every stage of
c3bb669 up to date.

The tile is signed off. It passes every check of the sign-off command at
its locked limits, with +0.118 ns of func setup at slow and +0.049 ns of
hold at fast. Its DRC in the release run ran the kit's main rules; the
extra rules and density are not run at a release of over 10,000 cells.

The top is not signed off. Every check of the top that is not in
``signoff/pending`` passes, DRC on the kit's main rules (with the tiles
and SRAMs as black boxes), LVS over its 1,029,894 instances, antennas,
routing, static IR drop, equivalence, gate simulation, crossings, mutants,
the levels check on the tile's PASS and hold at fast in both modes among
them. Of the project's own checks, the insertion through the hierarchy
misses its skew target (0.860 ns against 0.8 ns).

2.1 Open items at release 1.0
-----------------------------

Table 2 gives the items of ``signoff/pending`` after run 022 with their
causes. All of them closed in run 028.

========================  ==========================================  ==========================================
Item                      Figure                                      Cause
========================  ==========================================  ==========================================
``fdmt_top:slack``        func setup -0.062 ns at slow, 1 of 16,923   the port's 4.25 ns input budget, then six
                          endpoints (``out_ready`` to                 levels of placement buffers to the 64
                          ``out_data[52]``)                           output register load enables; the ECO met
                                                                      it on the flow's extraction only
``fdmt_top:electrical``   50 slew pins (worst 3.761 ns against 2.507  the bank read pick gates (``nand4_1``, no
                          ns), 19 capacitance (worst 323.8 fF), 1     stronger size) and read word flops
                          fanout (16 against 8) at slow               driving the bus to the tiles
``fdmt_top:clocks``       23 of 6,251 clock pins over 150 ps at       leaf buffers of the bank read word flops
                          typical, worst 192.26 ps                    of column 2 with long wires
``fdmt_top:parasitics``   360 of 37,234 nets without parasitics       tool row: nets between abutted tile pins
                                                                      had no wire; ``make own-abutment`` stood
                                                                      in
``own-clock-fdmt_top``    4.036 to 4.897 ns, skew 0.860 ns against    column 3's corner-turn writer flops
                          0.8 ns                                      earliest, the collector's entry flops
                                                                      behind their clock gates latest
========================  ==========================================  ==========================================

2.2 Closed after release 1.0
----------------------------

Run 028 (commit 4b32436) signed both levels off with ``signoff/pending``
empty. Table 3 gives the three items that run 025 had left open and the
fix that closed each.

========================  ===============================  ===========================  ==========================================
Item                      Run 025                          Run 028                      Fix
========================  ===============================  ===========================  ==========================================
``fdmt_top:clocks``       1 of 6,251 clock pins over 150   0, worst 103.65 ps           the ECO's own clock leaves serve groups of
                          ps at typical, 163.11 ps                                      sinks within 60 um
``fdmt_top:electrical``   1 slew pin (0.607 ns against     0 at every corner            the final stage sizes again after its
                          0.595 ns), 1 capacitance pin                                  antenna repair, at slow and fast, and
                          (338.1 fF) at slow                                            buffers the far loads of strong drivers
``fdmt_top:parasitics``   360 of 37,357 nets without       0 of 37,370                  a Metal3 strap inside the two pins of
                          parasitics (tool row)                                         each abutted net
========================  ===============================  ===========================  ==========================================

3 Release 1.1
=============

Release 1.1 is commit 430e4dc, built and judged in run 031 by ``make -j2
signoff`` on a clean clone of that one commit, from an empty build folder,
beside the locked limits, so that the lock check of both levels ran. Both
levels are signed off, and ``signoff run --release`` passed on both. The
tile's layout is run 028's. The top was rebuilt on the tile's abstract
with its pins' antenna areas, so that its antenna check covers the nets
into the tiles, and its late sessions read their extraction before the
constraints.

3.1 Open items at release 1.1
-----------------------------

- The project's GDS antenna check, written after the release commit,
  fails on the top's GDS: 10 gate shapes (five cells) over 220 against the
  limit of 200, worst 495.21, across the tiles' edges (design review,
  section 6). The sign-off command's antenna check passes.
- Density was checked on neither level, and the kit's extra DRC rules did
  not run on the top.
- The cause of the top's 6 more excepted endpoints against run 028 was
  not traced at the release. It was traced after it (run 031, section
  9): three antenna diodes on the raw reset nets, each counted by the
  shift mode's two reset exceptions.

4 Release 1.2
=============

Release 1.2 is commit 256f6ac, built and judged in run 035 by ``make -j2
signoff`` on a clean clone of that one commit, from an empty build folder,
beside the locked limits, so that the lock check of both levels ran. Both
levels are signed off, and ``signoff run --release`` passed on both. Each
of the tile's signal pins has an antenna diode fixed beside it, so that
the project's GDS antenna check passes on the top with the tiles in it;
the ECO and final stages repair what the detailed router leaves, and the
top's ECO gives far clock sinks leaves of their own and pads early tiles.

4.1 Open items at release 1.2
-----------------------------

- ``own-top-model`` failed in the release command: under ``make -j2`` two
  of the top's view sessions wrote one temporary SPEF at once. Run again
  alone on the same build at the same commit, it passed (run 035,
  section 4). Commit a789b1a gives each session files of its own.
- The hierarchy's insertion skew passes with 10 ps to spare (0.790 ns
  against 0.8 ns); commit fac11ed, after the release, pads again in the
  final stage (run 036: 0.738 ns).
- Density was checked on neither level, and the kit's extra DRC rules did
  not run on the top.
- The tile model's larger hold times at some inputs against release 1.1
  were not traced. The top's 54 more excepted endpoints are antenna
  diodes on one reset net (run 033, section 7).

5 Release 1.3
=============

Release 1.3 is commit dd290b3, recorded in run 042. The register port's
holding registers load only for a transfer that begins outside the
configuration reset, and the bench's configuration reset run checks it.
The tile is unchanged. The top keeps release 1.2's stack, matches the
clock gates that the tree builder copies, and pads the clock of the
output registers that out_ready loads. Its stages were built once each,
at the commits of run 042's Table 1.1, in one clean clone, and the
top's sign-off and the own checks ran as separate steps at dd290b3.

5.1 Open items at release 1.3
-----------------------------

- The top's func setup slack is +0.0002 ns, on out_ready to an output
  register.
- Density was read on the tile of this release and on the top of
  release 1.2, and the kit's extra DRC rules did not run on the top.
- The order in which a falling ``cfg_rst_n`` reaches the holding gate's
  enable was not timed.

6 Release 1.4
=============

Release 1.4 is commit ff1312f, recorded in run 043. It is release 1.3's
design and layout. The top's timing models state each clock's insertion
with the tiles' own insertion included, where release 1.3's slow model
gave ``clk`` an earliest insertion of 2.341 ns, the tiles' clock pins
(design review, EC20), and the own top model check compares the
insertion. The clone at ff1312f used run 042's build folder, rebuilt no
stage, and ran both levels' ``signoff run --release`` and the own checks.

6.1 Open items at release 1.4
-----------------------------

- The top's func setup slack is +0.0002 ns, on out_ready to an output
  register.
- The kit's extra DRC rules did not run on the top; run alone on its
  GDS they had not finished after 3 hours (run 043, section 7).
- The latency report that the views step uses does not count every tile
  clock pin as a sink, so the earliest ``clk`` insertion that the models
  state lies up to 0.03 ns after the tiles' earliest flop, composed from
  the tiles' models (integration notes, section 2.6).
- The order in which a falling ``cfg_rst_n`` reaches the holding gate's
  enable is not among this release's own checks. ``make
  own-reset-order``, added after it (commit 21e16d1), passes on its
  layout at 0.201 ns (run 043, section 6).
