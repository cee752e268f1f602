.. ---------------------------------------------------------------------------
.. 004_tile_route.rst
.. First routed tile and its first whole sign-off run
.. ---------------------------------------------------------------------------

=====================================
Run 004: Tile Clock Tree and Routing
=====================================

1 Run
=====

The tile was taken from its RTL to GDS and views at 8 threads, and the
sign-off command was run on the result in full::

    make BLOCK=fdmt_tile NUM_THREADS=8 final gds views
    signoff run signoff/fdmt_tile.toml -j 6 --out build/signoff/fdmt_tile

The flow is that of commit b40f203 with the ECO, extraction and GDS fixes
of commits 16c4faf and a later Makefile change (the stream's layer map and
output name), on the RTL of commit 76e45de. Detailed routing took 50
minutes of the run, the other stages 6 minutes together.

2 Clock tree
============

The first trial built the tree from sg13g2_buf_16 alone, 1,132 clock nets
and 47,401 um2 of buffers, and left the earliest flop at 1.77 ns, under
the target of 1.8 ns. With buf_4 leaves, buf_8 branches and a buf_16 root
the tree area fell by about 14,000 um2, and root buffers were added until
the earliest flop reached 1.9 ns::

    [INFO FLW-0030] earliest flop clock arrival 1.770 ns with 0 root buffers
    [INFO FLW-0030] earliest flop clock arrival 1.782 ns with 1 root buffers
    [INFO FLW-0030] earliest flop clock arrival 1.881 ns with 2 root buffers
    [INFO FLW-0030] earliest flop clock arrival 1.980 ns with 3 root buffers

The project's clock script read 1.927 to 2.236 ns with a skew of 0.309 ns
on the routed tile with extracted parasitics, and sign-off read a mean
arrival of 2.155 ns and a skew of 0.318 ns at the slow corner.

3 Routing
=========

Metal3 is the tile's only horizontal routing layer, since Metal5 carries
its grid. The first global route, with timing-driven placement alone and
a Metal3 adjustment of 0.15, ended with congestion::

    Metal3          155266        106924           68.87%             2 /  0 / 112
    [ERROR GRT-0116] Global routing finished with congestion.

The overflows lay in a band along the middle of the tile, where both
streams meet the shared sequencer and corner-turn reader. With
routability-driven placement and an adjustment of 0.05 on Metal3, global
routing ended clean in 9 seconds at 60.7% Metal3 usage. Detailed routing
started at 14,378 violations, mostly Metal3 shorts, and ended at 0 after
eleven rounds.

The first ECO failed twice. Extraction inside the ECO's session reordered
the routed wires, which the detailed router then refused::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(32.16, 0.42) end=(31.68, 4.62), layer Metal2 on net bank_wdata_o[1]

and repairing antennas after the ECO's detailed route stopped on
congested guides (DRT-0352). The ECO now reads a SPEF written by a session
of its own, routes again only the nets whose pins an edit changed or
moved, and leaves antenna repair to the routing stage. It inserted 20 hold
and 24 setup buffers and routed clean.

Extraction alone also left OpenSTA without wire loads in this OpenROAD:
the tile's setup slack read +0.322 ns after extract_parasitics and
-0.265 ns once the SPEF was written and read back. Views and the ECO now
read the SPEF back.

4 Sign-off
==========

Table 4.1 gives the figures of the whole sign-off run.

=====================================  ==================  ===================
Figure                                 Value               Target
=====================================  ==================  ===================
Setup, func, slow                      -0.246 ns           0
Setup, func, typical / fast            +0.515 / +0.700 ns  0
Setup, shift, slow                     -1.004 ns           0
Hold, func and shift, fast             +0.050 ns           0
Clock mean arrival, skew (slow)        2.155 ns, 0.318 ns  1.8 to 2.4, 0.5
Clock slew at typical                  157.8 ps            150 ps
DRC and LVS                            0 violations, pass  clean
Antenna                                29 nets             0
Static IR drop                         0.067%              1.0%
Power (workload)                       15.0 mW             none
Utilization after routing              66.2%               none
Coverage, lines and branches           100%, 100%          90%
Mutants, all and control               90%, 80%            26 of 30, 14 of 20
=====================================  ==================  ===================

The sign-off lines of the misses::

    slack  setup/func/slow_1p08V_125C: -0.24602 ns (at least 0), bank_rdata_a_i[16] to aligned[32]$_DFF_P_/D; 54 of 6638 endpoints miss, by 5.303 ns in all
    slack  output_setup/shift/slow_1p08V_125C: -1.0045 ns (at least 0), scan_lockup1/Q to scan_out[1]; 4 of 288 endpoints miss, by 3.546 ns in all
    clocks slew/func/typ_1p20V_25C: 157.77 ps (at most 150), bank_wdata_o[73]$_SDFF_PP0_/CLK; 1 of 3308 pins over
    electrical slew/func/slow_1p08V_125C: 10 pins over; worst u_ct_reader.g_stream[1].g_copy_word[1].u_gate.u_cell/GATE 3.609 ns (at most 2.507), _20420_/Y 3.608 ns (at most 2.507)
    antenna nets: 29 nets break an antenna rule: _00655_ on Metal3 at cfg_data_o[6]$_DFF_P_/D (ratio 246.56, at most 200.00), ...

Every other check passed, and the pending rows of the checks that passed
were stale. That run ended in SIGNOFF FAIL on those stale rows and on the
missing record row. With the rows brought up to date, the run was repeated
on the same database with ``--record``, which wrote ``runs/signoff.csv``::

    SIGNOFF OPEN fdmt_tile (not signed off): 24 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, macros, rebuilt, levels, faults, record

5 Second ECO, reverted
======================

A second ECO round ran repair_design on the routed parasitics, upsized
clock leaves over 0.2 ns of slew and repaired setup with a margin of
0.3 ns, the gap between the flow's nominal extraction and sign-off's slow
corner, which takes 12% more capacitance. It rerouted 507 nets, found no
clock leaf over 0.2 ns at the slow corner, and made the bank read path
worse once routed::

    slack  setup/func/slow_1p08V_125C: -0.68671 ns (at least 0), bank_rdata_a_i[93] to aligned[125]$_SDFF_PN0_/D; 61 of 6638 endpoints miss, by 13.12 ns in all
    electrical slew/func/slow_1p08V_125C: 4 pins over; worst ...g_side[1].g_word[0].u_gate.u_cell/GATE 2.627 ns (at most 2.507)

Table 5.1 compares the two rounds.

=====================================  ===========  ===========
Figure                                 First ECO    Second ECO
=====================================  ===========  ===========
Setup, func, slow                      -0.246 ns    -0.687 ns
Endpoints missing setup                54           61
Slew misses, slow                      10 pins      4 pins
Antenna nets                           29           28
=====================================  ===========  ===========

The second round was reverted, and the tile stays at the first ECO, whose
sign-off run is recorded in ``runs/signoff.csv``.

6 Own checks
============

The project's checks on the first ECO's database (make own-outline,
own-hold-fdmt_tile, own-clock-fdmt_tile, own-scan-fdmt_tile,
own-four-state) all passed::

    outline: die        1215.84 x 480.06 um (width x height), aspect 2.533:1, target 2.5 +- 0.1
    outline: utilization 58.22%, target 58% +- 2
    hold_buffers: share     2.54% of the standard-cell area
    clock_insertion: PASS 1.931 to 2.236 ns, skew 0.305 ns (target 1.8 to 2.4 ns, skew 0.5 ns)
    chain 0: PASS, length 826, 1 latches, flow log 826, 64 of 64 bits delivered
    SCAN SHIFT PASS
    four_state: all 3 runs pass

7 Causes and next steps
=======================

The bank read path lands on the aligner with the 2.7 ns that the plan
leaves inside the tile. Repair on the routed tile moves the path's nets
and loses what it gains, so the path must be closed before detailed
routing: repair at global route against the slow corner's 12% extra
capacitance, and the aligner's lane registers placed against the south
pins.

The lockup latch at the east end of each chain opens on the falling edge,
so in shift mode its output leaves at half the period and cannot meet an
output budget of half the period. A latch at the west end of each chain,
where the neighbour's bit enters, protects hold across the abutment as
well and leaves the output to a flop. That change to the scan stitching
is open.

The clock gate enable over the slew limit and the one clock pin over
150 ps at typical need repair before routing. The 29 antenna nets need a
repair after detailed routing in the routing stage, where the guides are
not congested.
