.. ---------------------------------------------------------------------------
.. integration.rst
.. Hand-off views and placement rules of the top
.. ---------------------------------------------------------------------------

==================================
FDMT Subsystem Integration Notes
==================================

1 Design
========

``fdmt_top`` is the FDMT dedispersion subsystem, hardened on IHP SG13G2 at
117.5 MHz. It contains four abutted ``fdmt_tile`` instances along its north
edge and 36 SRAMs, and it is placed by the chip as one hard block. Its
ports, protocols and registers are given in the FDMT interface
specification, and its function, clocks and resets in the FDMT
specification.

The figures come from run 042, release 1.3 at commit dd290b3, whose
stages were built at the commits that its record lists and in which both
levels' sign-off ended in SIGNOFF PASS at dd290b3, where a section names
that run. Release 1.4 (commit ff1312f, run 043) is the same layout with
the top's models written again (section 2.6); its sign-off and own
checks repeated run 042's figures on the same databases.
Elsewhere they come from the earlier runs that they name: run 035
(release 1.2, commit 256f6ac), run 031 (release 1.1, commit 430e4dc) and
run 028 (commit 4b32436). The tile of release 1.3 is the tile of release
1.2, whose sign-off figures it repeats, and it has an antenna diode
beside each signal pin, so figures of runs 028 and 031 are of the
layouts before those diodes. Section 11 lists what was run.

2 Views
=======

2.1 Files
---------

``make views`` collects the hand-off in ``build/views``, one folder for
each level. It runs a level's flow only when one of that level's flow
outputs is missing, so on a clean checkout it builds both levels, and with
the final databases in place it reruns no stage. After a change to the
design the flow must therefore be run first (``make -j2 signoff-build``).
The top's abstract, timing models and pin order are then written from its
final database by the views script that writes the tile's, one corner in
each session. In run 043 ``make views`` at commit ff1312f, on run 042's
databases, wrote every file of Tables 2.1 and 2.2 into ``build/views``
and rebuilt no stage; the top's three views sessions, run again since
their script had changed, took 115, 91 and 96 seconds one after another.

Table 2.1 lists the views of the top, in ``build/views/fdmt_top``.

========================  ====================================================
File                      Content
========================  ====================================================
fdmt_top.gds              Layout, with the tiles' and SRAMs' layouts merged
fdmt_top.lef              Abstract (section 2.5)
fdmt_top_<corner>.lib     Timing models at slow, typical and fast (section 2.6)
fdmt_top_pins.txt         Pin order, by edge and position
fdmt_top_synth.v          Synthesized netlist, tiles as instances
fdmt_top.v                Final netlist, tiles as instances
fdmt_top_<corner>.spef    SPEF of the top's own nets at slow, typical and fast
fdmt_top_<mode>.sdc       Constraints of func and shift
========================  ====================================================

Table 2.2 lists the views of the tile, in ``build/views/fdmt_tile``, which
the top's netlists instantiate.

========================  ====================================================
File                      Content
========================  ====================================================
fdmt_tile.gds             Layout
fdmt_tile.lef             Abstract, with antenna areas on its signal pins
fdmt_tile_<corner>.lib    Timing models at slow, typical and fast (section 2.3)
fdmt_tile_pins.txt        Pin order (interface specification, section 5.6)
fdmt_tile.v               Final netlist
fdmt_tile_<corner>.spef   SPEF at slow, typical and fast
fdmt_tile_<mode>.sdc      Constraints of func and shift
========================  ====================================================

Both abstracts give each signal pin the antenna gate and diffusion areas
of its net inside the level, summed over the cell pins on that net (the
gates of inputs, the diffusion of drivers and diodes) and stated on the
pin's own layer, where the parent's wires join it. The parent's antenna
check therefore covers every net into the level. The metal of those nets
inside the level is not given, since the level's own antenna check covers
it. The tile's abstract of run 035's database has gate area on all 414
inputs and diffusion area on all 701 signal pins, since each has a diode
beside it (run 028, before the diodes: 304 pins).

These areas leave two cases out, and the parent's database check passes
both. Where a driver reaches its pin only through a higher layer inside
the level (Metal4 for a Metal3 pin), its diffusion protects the parent's
gate only from that layer on, not from the pin's layer. Where two tiles
abut, the metal of the net inside both adds up before its driver joins.
``make own-antenna-gds-fdmt_top`` reads the top's GDS with the tiles in
it and finds both (design review, section 6): on run 030's layout, 10
gate shapes over 220 against the limit of 200, the worst at 495. The
diode beside each tile pin, which joins the pin on its own layer, covers
both cases: on run 042's GDS the check passes, with 14 gate shapes over
200 and none over 220, worst 204.66, which the check lets stand (a ratio
up to 220). The chip's own
antenna check must read the GDS with the tiles in it.

2.2 Corners
-----------

Every corner uses the kit's libraries at its own operating conditions.
Wires are extracted once with the kit's rules at nominal, and each
corner's SPEF scales the capacitance of that extraction. Resistance stays
nominal in every corner.

Table 2.3 gives the corners.

=======  ======  ===========  ==============================  ===============  ===========
Corner   Supply  Temperature  Standard cells                  SRAMs            Capacitance
=======  ======  ===========  ==============================  ===============  ===========
slow     1.08 V  125 C        sg13g2_stdcell_slow_1p08V_125C  slow_1p08V_125C  x 1.12
typical  1.20 V  25 C         sg13g2_stdcell_typ_1p20V_25C    typ_1p20V_25C    x 1.00
fast     1.32 V  -40 C        sg13g2_stdcell_fast_1p32V_m40C  fast_1p32V_m55C  x 0.88
=======  ======  ===========  ==============================  ===============  ===========

The SRAM libraries are the kit's RM_IHPSG13 files of each corner. The
fast SRAM library is characterized at -55 C, not -40 C.

2.3 Tile timing models
----------------------

Each model is written by ``write_timing_model`` from the routed tile with
its extracted parasitics, one corner in each session, so that the fast
model keeps the fast clock-to-output times. The model is written from the
functional constraints without the port environment (driving cell and
load), because the top drives and loads the tile's ports itself. Shift
mode is not modelled. The models are written derated and with tables over
the input slew. In run 042 they agreed with flat extracted timing of the
whole top within 0.056 ns at every tile pin (``u_tile2/bank_addr_o[6]``
the worst), against 0.255 ns; in run 035 within 0.060 ns. Before the abutted nets had their straps
(run 025), the flat session could not annotate those nets, and the worst
disagreement was 0.237 ns at ``u_tile2/cfg_valid_o``.

The fast model of release 1.2 asks more hold time than release 1.1's at
some inputs, up to 0.294 ns more at ``ct_rdata_i[25]``, 0.26 to 0.27 ns
more at several bank read data inputs and 0.036 ns more on average over
the 412 inputs. The antenna diodes at the tile's pins are not the cause.
Each adds about 1 fF to a pin net of 17 to 25 fF, and with all 701 diodes
disconnected no hold time of the model moves by more than 0.001 ns. The
largest hold times, 0.72 to 0.74 ns at 0.2 ns of input slew, are at
inputs such as ``bank_rdata_b_i[44]`` and ``bank_rdata_b_i[40]``, whose
paths run through the port buffer and one gate to an operand register of
the merge datapath (``u_merge.g_lane[2].operand_q[12]`` and
``operand_q[8]``) in about 0.12 ns at fast. Those registers are clocked
within 0.04 ns of the tile's mean clock arrival of 0.90 ns. The tile's own
hold slack on these paths lies just above the 0.05 ns margin of its hold
repair, so they received no delay cell, while inputs of the same kind just
below the margin received one ``sg13g2_dlygate4sd3_1`` each, which lowers
the model's hold time by about 0.29 ns. Which inputs fall under the margin
follows from the clock tree and the register that the input delays refer
to, and both changed when the tile was placed again with the diodes.
Release 1.1's hold buffer area (2.90% of the cell area, against 2.65%)
matches about 55 more of these cells, which accounts for the average. At
``ct_rdata_i[25]`` the port buffer is placed beside its registers, 204 um
from the pin. Every hold time of the model stays under the fast clock
arrival from which the input budget counts, and the top repairs hold
against these models and signs off at fast with them (run 035). This was
traced on release 1.2's databases in sessions of one corner, as the views
are written. Release 1.1's databases no longer exist, so its side is
inferred from its recorded figures.

2.4 Constraints
---------------

Each mode's SDC is written by ``write_sdc`` after that mode's constraints
are read on the final database with its slow and fast parasitics. The
input and output delays refer to the clock pin of the register nearest the
mean clock arrival (``-reference_pin``), because every port budget counts
from that arrival. The port environment is an sg13g2_buf_4 driving each
input and 20 fF on each output.

2.5 Top abstract
----------------

The abstract is written by ``write_abstract_lef`` from the final database
in the slow session, with each signal pin's antenna gate and diffusion
areas summed over the cells on its net inside the top. Its 205 signal pins
lie on Metal3 at the west and east edges (section 7), 98 inputs with gate
area and 107 outputs with diffusion area. ``write_abstract_lef`` gives
``VDD`` and ``VSS`` only their TopMetal2 pin straps and stops the
obstructions at the outermost shapes, which left a margin of about 22 um
open on the south and north edges. The views script therefore adds the
grid's TopMetal1 stripes (66 of ``VDD``, 67 of ``VSS``) to the supply
pins and widens the obstruction on every layer to the die.

Table 2.4 gives the content of ``fdmt_top.lef``.

=================  ===================================================================
Layer              Content
=================  ===================================================================
Metal1 to Metal5   Obstruction over the whole die (tiles, SRAMs, cells and routing)
Metal3             Signal pins at the west and east edges, with antenna areas
TopMetal1          Obstruction over the die, supply stripes in ``VDD`` and ``VSS``
TopMetal2          Obstruction over the die, supply straps as the ``VDD`` and ``VSS`` pins
=================  ===================================================================

The chip joins the supplies on TopMetal2 (section 8.1). The TopMetal1
stripes lie under the obstruction of TopMetal2 and can be reached only
through the top's own straps, so they describe the grid and give no
further place to connect. In the pin order file, as in the tile's, each
supply pin is listed once under the east edge at the centre of its first
strap, which is not a position on an edge.

2.6 Top timing models
---------------------

The top's models are written as the tile's (section 2.3), by
``write_timing_model`` from the final database with its own extraction,
one corner in each session and from the functional constraints without
the port environment. The tiles are read as their own models of the same
corner. The input checks are timed again with the derates on at five input
slews (0.02 to 2.4 ns), each against the clock that captures it, so the
register port's inputs check against ``cfg_clk`` and every other input
against ``clk``. The outputs carry clock-to-output tables over the load,
from ``clk`` or from ``cfg_clk`` for ``reg_ack`` and ``reg_rdata``. Every
output is launched by a register (section 5), and no input reaches an
output without one.

Table 2.5 gives what each model holds.

==========================================  =============================================
Pins                                        Arcs
==========================================  =============================================
in_valid, in_data, out_ready                setup and hold on the rising edge of clk
reg_req, reg_write, reg_addr, reg_wdata     setup and hold on the rising edge of cfg_clk
scan_in                                     hold on the rising edge of clk
rst_n, cfg_rst_n                            setup (release) on the rising edge of clk, cfg_clk
in_ready, out_valid, out_data, scan_out     clock-to-output from the rising edge of clk
reg_ack, reg_rdata                          clock-to-output from the rising edge of cfg_clk
clk, cfg_clk                                minimum and maximum insertion
scan_en, test_mode                          none
==========================================  =============================================

Each model holds 86 setup checks, 92 hold checks and 107 clock-to-output
arcs. ``write_timing_model`` counts each tile's clock pin as a sink of the
top's clock and leaves out the tile's own insertion, which the tile's
model states as its clock tree paths. The views step therefore takes each
clock's insertion again with the tiles' internal latency included
(``report_clock_latency -include_internal_latency``), once it has found
the model's own figures again without it, and writes it into the model's
clock tree paths (FLW-0133). Table 2.6 gives the insertion that release
1.4's models state (run 043), counted from an ideal edge at the pin.

=======  =====================  =====================
Corner   clk, rising edge       cfg_clk, rising edge
=======  =====================  =====================
slow     4.229 to 4.968 ns      4.329 to 4.404 ns
typical  2.674 to 3.170 ns      2.724 to 2.769 ns
fast     1.834 to 2.182 ns      1.852 to 1.878 ns
=======  =====================  =====================

The latency report does not count every tile clock pin as a sink: read
on run 042's database without derates, it takes ``u_tile3``'s pin
(2.341 ns) at slow while ``u_tile0``'s is reached at 2.313 ns, and at
fast it takes none, so the earliest ``clk`` figure there is a top
register's. Composed from the tiles' clock pins and the tiles' models,
the earliest tile flop lies 0.028 ns ahead of the stated minimum at slow
(4.201 ns) and 0.023 ns at fast (1.811 ns). Release 1.3's models
were written without the step and give ``clk`` an earliest insertion of
2.341 ns at slow and 1.481 ns at typical, the arrival at the tiles' clock
pins (design review, EC20); a clock tree must not be balanced against
them.

The models leave out the following:

- The crossings between ``cfg_clk`` and ``clk`` inside the register port.
  They are bounded by one core period in the functional constraints and
  reach no port, so they are timed only in the top's own sign-off.
- The bound on the raw resets. ``rst_n`` and ``cfg_rst_n`` are bounded by
  one period of their domain without clock latency (section 4), which a
  Liberty check cannot express. The models give each a setup check on the
  recovery of its synchronizer's first stages, with the clock latency
  inside, and no hold check. The chip must constrain both resets itself.
- Shift mode. ``scan_en`` and ``test_mode`` are held at 0 in func mode and
  have no arcs, ``scan_in`` carries only its functional hold check and
  ``scan_out`` its functional clock-to-output arc. Shift mode is timed on
  the netlist and SPEF with the shift constraints.
- The slew at the clock pins. The arcs assume an ideal edge at ``clk`` and
  ``cfg_clk``, while a driven pin makes the top's clock about 0.035 ns
  later at slow (see below).
- Slew and capacitance limits at the pins, and power.

``make own-top-model`` compares the models with the top's own timing. The
top's final database is extracted in each session and timed with the
functional constraints, and a wrapper around the model is timed with the
same constraints, every port budget counted from the clock at its port
and the port environment kept. The resets' bounds are left out on both
sides, so that each reset is timed against its recovery check. The setup
and hold slack of every port must agree within 3% of the core period
(0.255 ns) at every corner, and a slack that only one side constrains
fails the check. ``clk``, ``cfg_clk``, ``scan_en`` and ``test_mode`` are
untimed on both sides. Each clock's insertion, earliest and latest on
both edges, must agree within the same limit, taken on both sides by
``report_clock_latency -include_internal_latency`` without derates, so
the tiles' insertion counts on the top's side as their models state it.

Table 2.7 gives the agreement on run 042's databases, with release 1.4's
models and the check of commit ff1312f (run 043). The session time is
that of the check's own timing session, run with one thread. With the
models and check of release 1.3 the port figures were the same (run 042).

=======  ============  ======  ================  ======================  ================================
Corner   Session time  Slacks  Worst difference  At                      Insertion, worst difference
=======  ============  ======  ================  ======================  ================================
slow     42 s          392     0.041 ns          hold of scan_in[4]      0.036 ns, clk rising edge
typical  42 s          392     0.023 ns          setup of out_data[29]   0.019 ns, clk rising edge
fast     42 s          392     0.012 ns          setup of out_data[29]   0.009 ns, clk rising edge
=======  ============  ======  ================  ======================  ================================

At every port the model's clock is early, by about 0.035 ns at the ports
of ``clk`` and 0.022 ns at those of ``cfg_clk`` at slow. The difference
comes from the sg13g2_buf_4 that the constraints put on the clock ports,
whose slew the model does not see. With the clock ports left undriven
(``TOP_MODEL_SDC`` set to a copy of the functional constraints that drives
only the other inputs), the worst difference was 0.003 ns at every corner.
In run 043 a wrapper whose model has one output arc 0.3 ns slower failed
the check at 0.276 ns (``tests/own_checks/run_bad_inputs.sh``, case
``top_model_lib``), and one whose ``clk`` clock tree paths are 0.3 ns
earlier failed it on insertion at 0.336 ns (case
``top_model_insertion``). Release 1.3's models fail it too, on the
earliest ``clk`` insertion at slow (2.376 against 4.300 ns) and at
typical (1.503 against 2.715 ns).

3 Clocks and modes
==================

Both clocks enter on the west edge. In shift mode both run at the scan
period from the tester, in phase, and are timed as synchronous.

Table 3.1 gives the clocks.

=========  ===========  ==========================  ===========  ==========================
Clock      Pin          Period, func                Period,      Relation
                                                    shift
=========  ===========  ==========================  ===========  ==========================
clk        clk (west)   8.51 ns (117.5 MHz)         40 ns        Core, tiles and bank SRAMs
cfg_clk    cfg_clk      20 ns (50 MHz)              40 ns        Asynchronous to clk in func
           (west)
=========  ===========  ==========================  ===========  ==========================

Setup uncertainty is 255 ps and hold uncertainty 50 ps on both clocks, with
5% on-chip variation. At the slow corner the core clock reaches the
registers and SRAMs of the top and the tiles from 4.302 to 5.040 ns after
the clk pin (skew 0.738 ns, run 042), driven by an sg13g2_buf_4, and the chip's
clock tree must balance against that insertion.

Table 3.2 gives the modes.

=====  =========  ==========  ============================================
Mode   test_mode  scan_en     Use
=====  =========  ==========  ============================================
func   0          0           Operation, scan_en held low
shift  1          timed       Scan shift at 25 MHz, resets from the raw pins
=====  =========  ==========  ============================================

``test_mode`` is static. It must be set before a scan test and held at 0
in operation, because it takes both resets past their synchronizers.

4 Resets
========

Both resets are active low. Each asserts asynchronously and is released
through a two-stage synchronizer in its own clock domain. In func mode the
raw pin is timed with a maximum delay of one period of its domain and no
hold check.

Table 4.1 gives the minimum length of each reset.

=========  ==========  ======================  =========
Reset      Domain      Minimum low time        At func
=========  ==========  ======================  =========
rst_n      clk         4 clk cycles            34.04 ns
cfg_rst_n  cfg_clk     16 cfg_clk cycles       320 ns
=========  ==========  ======================  =========

The effect of a reset of one domain alone on a register transfer in flight
is given in the FDMT specification, section 6.2. The minimum lengths
count cycles of running clocks. On its asynchronous fall the configuration
reset closes the enable of the register port's holding gate before the
flops that it clears can open it: ``make own-reset-order`` times both
paths on the final layout at slow and fast, and on release 1.3's layout
the reset leads by at least 0.201 ns at fast (run 043, section 6).

5 Port timing budgets
=====================

Each budget is the chip's share of the period, given as an input or
output delay that counts from the mean clock arrival at the top's
registers. An input must arrive at most its input delay after that
arrival, and the chip's path from an output to its capturing register may
take at most the output delay. Minimum delays are 0 ns on every port.

Table 5.1 gives the budgets of each mode.

=======  =====  =========  ==========  ========================================
Clock    Mode   Input max  Output max  Ports
=======  =====  =========  ==========  ========================================
clk      func   4.25 ns                in_valid, in_data, out_ready, scan_in
clk      func              3.8 ns      in_ready, out_valid, out_data, scan_out
cfg_clk  func   10 ns                  reg_req, reg_write, reg_addr, reg_wdata
cfg_clk  func              10 ns       reg_ack, reg_rdata
both     shift  20 ns      20 ns       every port except the clocks and resets, scan_en included
=======  =====  =========  ==========  ========================================

The resets are timed as in section 4, with a maximum delay of 8.51 ns
from ``rst_n`` and 20 ns from ``cfg_rst_n`` in func, and 40 ns from
either in shift.

In runs 028 and 031 every port meets its budget in both modes.

Every output is launched by a register and leaves through a port buffer,
so the output budgets carry no logic of the top. The worst func setup path
of run 028 (+0.052 ns at slow, from ``u_collector.read_ptr[0]`` through
the collector's read mux) ends at the data pin of the output register of
``out_data[57]``, inside the top. The port ``out_data[57]`` itself has
2.398 ns of setup slack against its 3.8 ns budget. In run 031 the worst
func setup path (+0.061 ns at slow) runs from
``g_column[1].u_bank_feeder.pick_a[2]`` to the tile input
``u_tile1/bank_rdata_a_i[22]``, and the worst output port path is
``out_data[20]`` with +2.320 ns. In run 035 the worst func setup path
(+0.067 ns at slow) runs from the tile output ``u_tile2/bank_we_o[0]`` to
a read gate enable register of column 2; its output ports were not read
one by one, and ``make own-top-model`` found each output still launched
by its own register through one sg13g2_buf_1 (scan outputs through two
buffers). In run 042 the worst func setup path (+0.0002 ns at slow) runs
from ``out_ready``, at its 4.25 ns budget, to the output register of
``out_data[26]``; the final stage pads such registers toward the clock
reference of the input budgets, and the chip must not take more than
that budget from ``out_ready``.

Table 5.2 gives the driver of each output group and its worst func slack
at slow and fast. The slacks come from run 028's sign-off timing of the
final database with its own extraction, and the drivers from the worst
setup path of each port at slow in ``make own-top-model`` (commit
6706f90). Every register is an sg13g2_sdfrbpq_1.

==========  ==========================  ====================  =========  =========  =========  =========
Outputs     Launched by                 Then                  Setup,     Setup,     Hold,      Hold,
                                                              slow       fast       slow       fast
==========  ==========================  ====================  =========  =========  =========  =========
in_ready    in_ready register           sg13g2_buf_1          3.298 ns   4.060 ns   0.886 ns   0.270 ns
out_valid   out_valid register          sg13g2_buf_1          3.325 ns   3.985 ns   0.922 ns   0.358 ns
out_data    one register for each bit   sg13g2_buf_1 (1)      2.323 ns   3.655 ns   0.633 ns   0.276 ns
scan_out    last flop of the chain (2)  sg13g2_buf_2 and      2.997 ns   3.878 ns   0.583 ns   0.199 ns
                                        sg13g2_buf_1
reg_ack     reg_ack register, cfg_clk   sg13g2_buf_1          9.143 ns   9.495 ns   0.476 ns   0.170 ns
reg_rdata   one register for each bit,  sg13g2_buf_1          8.999 ns   9.459 ns   0.439 ns   0.150 ns
            cfg_clk
==========  ==========================  ====================  =========  =========  =========  =========

(1) 12 of the 64 bits have one more buffer (sg13g2_buf_1 or sg13g2_buf_2)
between the register and the port buffer. The worst setup is at
``out_data[20]`` and the worst hold at ``out_data[60]``.

(2) A collector entry for seven chains and a bank read word register of
column 3 for chain 4, through the chain's end buffer and the port buffer.

6 Scan chains
=============

Every register is a scan flop. Chains 0 to 3 enter on the west edge, run
through u_tile0 to u_tile3 in that order, and end in one top flop near the
east edge, so that every ``scan_out`` is launched by a rising-edge flop.
Each tile ends each of its chains with a lockup latch, so that the next
tile's first flop takes the bit half a cycle later. Chains 4 to 7 hold the
top's own flops, stitched by placement in bands from the south. Chains 6
and 7 hold the ``cfg_clk`` flops as one group, with a lockup latch at each
change of clock. No chain ends on a synchronizer's first stage.

Table 6.1 gives the chains of run 042. The pin heights are measured from
the die's south edge.

=====  =======  ============  ========  ==========  ===========
Chain  Flops    Path          Pin y     Pin y       Last flop
                              (west)    (east)
=====  =======  ============  ========  ==========  ===========
0      3,305    tiles 0 to 3  2724.96   2724.96     a collector entry
1      3,305    tiles 0 to 3  2805.18   2805.18     a collector entry
2      3,305    tiles 0 to 3  3005.10   3005.10     a collector entry
3      3,305    tiles 0 to 3  3084.90   3084.90     a collector entry
4      1,560    top           820.68    820.68      a bank read register of column 3
5      1,561    top           2620.38   2584.26     a collector entry
6      1,561    top           2621.64   2585.52     a collector entry
7      1,561    top           2622.90   2586.78     a collector entry
=====  =======  ============  ========  ==========  ===========

Each tile contributes 826 flops to each of chains 0 to 3, and the top
one. Chains 0 to 3 pass 4 lockup latches, chains 6 and 7 two each.
``make own-scan-fdmt_top`` shifted a pattern through every chain of the
final netlists in run 042.

7 Pins and layers
=================

Every signal pin lies on Metal3 at the die edge, as a 0.8 x 0.2 um shape.
The pins of the west and east groups are spaced 1.26 um apart in the
height of the logic channel under the tiles.

Table 7.1 gives the pin groups.

=====  ==========================================================  ==================
Edge   Pins                                                        y (um)
=====  ==========================================================  ==================
west   clk, cfg_clk, rst_n, cfg_rst_n, test_mode, scan_en,         2465.40 to 2619.12
       in_valid, in_ready, in_data, reg_req, reg_ack, reg_write,
       reg_addr, reg_wdata, reg_rdata
west   scan_in[0] to scan_in[7]                                    Table 6.1
east   out_valid, out_ready, out_data                              2501.10 to 2583.00
east   scan_out[0] to scan_out[7]                                  Table 6.1
=====  ==========================================================  ==================

8 Power
=======

8.1 Pins and grid
-----------------

``VDD`` and ``VSS`` are the top's TopMetal2 straps. TopMetal2 is the
kit's highest routing layer, so the chip's grid must join the straps on
TopMetal2 itself. The abstract also lists the TopMetal1 stripes as supply
shapes (section 2.5).

Table 8.1 gives the grid layers.

==========  ==================  ======  =========  ============================
Layer       Use                 Width   Pitch      Note
==========  ==================  ======  =========  ============================
Metal1      Cell rails          0.44    7.56       Along every row boundary
Metal5      SRAM stripes        2.0     20.0       Over each SRAM, to its Metal4
                                                   supply pins
TopMetal1   Core straps         2.2     75.6       VDD and VSS alternate
TopMetal2   Core straps, pins   4.0     75.6       VDD and VSS alternate, joins
                                                   the tiles' TopMetal1 pins
==========  ==================  ======  =========  ============================

Widths and pitches are in um. The pitch is that of one net.

8.2 IR drop
-----------

The specification's static IR drop limit is 3% of the supply per rail,
shared as 1.0% in the tile and 2.0% in the top. These shares use the
whole 3%, so the allocation leaves the chip's grid above the top's
TopMetal2 pins no share of it. Any drop in the chip's grid comes on top
of the drops below, and the chip must agree its own share against the
measured figures.

Table 8.2 gives the shares and the measured drops.

=======  =====  =====================================
Level    Share  Measured, worst rail (run 042)
=======  =====  =====================================
tile     1.0%   0.065% (0.782 mV)
top      2.0%   0.091% (1.093 mV)
chip     0%     not part of the hand-off
=======  =====  =====================================

The drops are static, at the workload's power at the typical corner, with
ideal supplies at each level's own pins. Tile and top together take
0.156%.

8.3 Workload power
------------------

On the sustained workload at 8.51 ns and the typical corner the top draws
227.9 mW (run 042). Of that, 191.9 mW is in its macros, the four tiles at
14.94 mW each (59.7 mW) and about 132.1 mW in the 36 SRAMs. The SRAM share
rests on the kit's typical SRAM library and is an estimate.

9 Blockages
===========

The top's signals use Metal2 to Metal5, and its clocks Metal4 and Metal5.
The tiles use Metal1 to Metal4 for signals and Metal5 and TopMetal1 for
their grid, and the SRAMs block Metal1 to Metal4. TopMetal1 and TopMetal2
carry the top's power across the whole die. The top was checked with
nothing routed above it, so the chip must treat its outline as blocked on
every layer, and the abstract's obstructions cover the whole die on
Metal1 to TopMetal2. The chip connects only to the TopMetal2 supply
straps and to the Metal3 signal pins at the west and east edges.

10 Outline
==========

Table 10.1 gives the top's outline, read from run 042's final database.

==========================  =======================
Figure                      Value
==========================  =======================
Die                         5060.16 x 3167.64 um
Die area                    16.03 mm2
Core                        5019.84 x 3122.28 um
Macros                      4 tiles, 36 SRAMs
Standard cells              38,109 (735,012 um2)
Utilization                 54.1%
==========================  =======================

Utilization counts standard cells and macros over the core area.

11 Verification status
======================

Sign-off ran every check of both levels at release 1.3 in run 042, the
lock check included, and both ended in SIGNOFF PASS with nothing pending,
and ``signoff run --release`` then passed on both levels on the same
databases. In run 043 ``signoff run --release`` passed on both levels at
release 1.4 on those databases, and the 15 own checks passed. The tile's DRC in its sign-off run ran 862 rules, the
kit's main rules and its extra decks, with no marker; a release run of
either level runs the 590 main rules only, which is sign-off's release
setting for a layout of over 10,000 cells. The top's DRC ran the 590 main
rules, since its sign-off configuration leaves the extra rules out. The
top's DRC and LVS treat the tiles and SRAMs as black boxes, and the
tile's DRC and LVS pass in its own run. Density is not part of either
level's sign-off. ``make density`` runs the kit's density deck (its DRC
runner with ``--density_only``) on each level's GDS and
``scripts/density_report.py`` reads the result. It was
run as a reading on the GDS of release 1.2 (run 035) after that run, and
on both levels' GDS of release 1.3 (run 042, the GDS of release 1.4 as
well): the tile's in 68 s and the top's in 5,184 s at 3 threads, in
readings outside the release runs. Table 11.1 gives the global densities of
release 1.3. The tile's equal release 1.2's, and the top's lie within
0.13 points of release 1.2's. Neither level holds fill. No maximum rule
fires, and no wide metal misses its slot density. The global minimum of
each metal is missed on both levels, and of Activ on the top. On the top,
42 windows of Activ and 50 to 84 windows of each of Metal1 to Metal5 (358
in all; release 1.2: 361) are under the 25% that an 800 x 800 um window
needs, and none is over its maximum. The deck keeps only windows that lie inside the block, and the
tile is 480.06 um tall, so no window of the tile is judged; with Metal4
at 6.02% over the whole tile, its windows cannot all reach 25%. The
chip's fill must bring each layer to its minimum over the block, and its
density check must cover the block.

.. list-table:: Table 11.1: Global densities of release 1.3's GDS (run 042)
   :header-rows: 1

   * - Layer
     - Kit's range
     - ``fdmt_tile``
     - ``fdmt_top``
   * - Activ
     - 35% to 55%
     - 35.30%
     - 23.99%
   * - GatPoly
     - at least 15%
     - 17.95%
     - 15.35%
   * - Metal1
     - 35% to 60%
     - 30.89%
     - 24.01%
   * - Metal2
     - 35% to 60%
     - 10.90%
     - 17.45%
   * - Metal3
     - 35% to 60%
     - 26.75%
     - 22.10%
   * - Metal4
     - 35% to 60%
     - 6.02%
     - 20.49%
   * - Metal5
     - 35% to 60%
     - 5.55%
     - 9.73%
   * - TopMetal1
     - 25% to 70%
     - 5.71%
     - 5.64%
   * - TopMetal2
     - 25% to 70%
     - 0.00%
     - 10.40%

The 360 nets between abutted tiles have no routing of their own. Each
carries a strap on Metal3 inside its two touching pins, so the top's
extraction gives it parasitics, and the project's abutment check finds
every one of them strapped between two touching tile pins.

The top's timing models agree with the top's own extracted timing within
0.041 ns at every port and corner (``make own-top-model``, section 2.6),
and they do not model shift mode.

Figures that rest on the kit's typical SRAM library are estimates: the
SRAMs' share of the power and the IR drop at that power. The top's slack
is timed with the tile models, which agree with flat timing within
0.056 ns at every tile pin (run 042).

The project's GDS antenna check failed on the top of run 031 (release
1.1): 10 gate shapes over 220 against the limit of 200 across the tiles'
edges, which the sign-off command's database check passed (section 2.1
and the design review, section 6). With the diodes at the tile's pins it
passes on both levels of run 042, the tile at 2 gate shapes of 200.01
and the top at 14 gate shapes over 200, none over 220, worst 204.66
(run 035: 28 over 200, worst 218.33).
