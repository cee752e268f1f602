.. ---------------------------------------------------------------------------
.. 030_top_antenna_trial.rst
.. Top on the tile's antenna-aware abstract, trial
.. ---------------------------------------------------------------------------

====================================================
Run 030: Top on the Tile's Antenna-Aware Abstract
====================================================

1 Cause
=======

The tile's abstract carried no antenna gate area on its pins, so the top's
antenna check could not judge the nets into the tiles. Run 028's sign-off
noted it::

    PASS  antenna      1 of 1 items passed
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of fdmt_tile

Since commit c4289ab the views script writes each signal pin's antenna
gate and diffusion areas into the abstract, summed over the cell pins of
its net inside the block (integration notes, section 2.1). On run 028's
tile it wrote gate area on all 414 inputs and diffusion area on 304 pins
(288 outputs and 16 inputs with a diode), and the three Liberty models
came out byte-identical. The abstract is an input of every stage of the
top, so the top was rebuilt on it in two trials before a release run.

2 First trial
=============

A copy of run 028's build took the new tile views, and ``make
BLOCK=fdmt_top TILE_VIEW_STAGE=8_final NUM_THREADS=12 final gds`` rebuilt
the top from its link stage. Its placement log equals run 028's line for
line. Global routing's antenna repair now met the tiles' gates and ended
with 5 nets over the ratio after five rounds (run 028: 991 to 0), and the
check on the detailed wires found 82 nets, 2 of them at tile inputs
(``u_tile3/bank_rdata_b_i[113]`` and ``bank_rdata_a_i[112]``). The final
stage's repair took 98 nets and then 1, and ended with none.

The sign-off of this top passed antennas without the note, DRC on the
main rules and 23 other checks, and failed on slack::

    fail setup/func/slow_1p08V_125C: -0.05912 ns (at least 0), out_ready to out_data[52]$_DFFE_PP_/D;
        1 of 16923 endpoints miss, by 0.05912 ns in all

The flow's own final report gave that path +0.10 ns. The input budget of
``out_ready`` counts from the register nearest the mean clock arrival,
which the constraints choose when they are read. The flow's sessions read
them before any wire, so the choice was made on unloaded clock nets, while
sign-off reads its extraction first. Sign-off counted from
``g_column[2].u_ct_writer.tail`` at 4.750 ns (late, at slow), and the
flow from a register whose extracted arrival was about 0.16 ns earlier.
Run 028 had met this path on both sides by chance. The sign-off's LVS,
levels and power figures of this trial are not usable, since the tile's
sign-off was still running beside it (the top's LVS found no clean
report of the tile).

Read in a session of the flow's two corners with the stage's extraction
first, the constraints chose ``u_collector.entry[2110]`` and the path
read -0.0600 ns, against sign-off's -0.0591 ns. Setup repair by sizing
alone then gave +0.060 ns in the same session.

3 Fix
=====

Commit a3d24ca opens the top's second ECO round, its final sizing passes
and its strap session with the stage's extraction read before the
constraints (``open_extracted_stage`` in ``flow/fdmt_top/closure.tcl``),
and a final pass now also runs for a setup miss alone. The tile's flow
and the top's earlier stages do not change.

4 Second trial
==============

The same build, at commit a3d24ca, rebuilt the top's ECO and final
stages. The second ECO round found -0.067 ns on the extracted wires and
ended at +0.063 ns. The first final pass found 9 drivers over a limit
and +0.024 ns of setup, sized 8, buffered 1 and routed 44 nets again; the
second pass found nothing to do. The stages took 884 s (ECO) and
1,957 s (final) at 12 threads, after 226 s (placement), 156 s (clock
tree) and 1,149 s (routing) in the first trial. The final report of the
flow reads
+0.060 ns of setup at slow and +0.050 ns of hold at fast, with 737,505
um2 of cells.

5 Results
=========

Sign-off of this top ran at 12 jobs once the tile's own sign-off had
finished (``signoff run signoff/fdmt_top.toml -j 12``, in the trial's
checkout at commit 87e39f4, whose stage inputs are those of a3d24ca). Of
its 30 checks, 29 passed. The record check failed on one figure, the
number of endpoints under an exception, which must match
``runs/signoff.csv`` exactly::

    fail excepted_endpoints: 1022, recorded as 1016 (within 0.02)
    SIGNOFF FAIL fdmt_top (not signed off): 29 passed; failed: record

The number of timed endpoints rose by 3 (41,219 to 41,222) at the same
time. The likely cause is the antenna diodes of the final stage, whose
pins on the reset nets are endpoints of the raw resets' bounds, but this
was not traced. The record check compares with the figures of run 028,
and a release run with ``--record`` writes the new ones. Hold, electrical,
clocks, parasitics, antennas (with no note on the tiles' inputs), DRC on
the 590 main rules, LVS over 1,029,194 instances and the levels check on
the tile's PASS all passed.

Table 4.1 compares the top with run 028.

==========================================  ==================  ==================
Top figure (slow unless named)              Run 028             Run 030
==========================================  ==================  ==================
Func setup (ns)                             +0.052              +0.061
Worst setup path                            ``read_ptr[0]`` to  ``pick_a[2]`` to
                                            an ``out_data``     a tile 1 bank
                                            register            read input
``out_ready`` to ``out_data[52]`` register  met                 met (first trial
                                                                -0.059)
Shift setup (ns)                            +12.379             +12.366
Hold at fast, both modes (ns)               +0.050              +0.050
Recovery (ns)                               +0.429              +0.550
Slew pins over, worst (ns, slow / fast)     0, 0.573 / 0.359    0, 0.576 / 0.341
Capacitance pins over, worst (fF)           0, 292.2            0, 292.4
Clock pins over 150 ps at typical, worst    0, 103.65 ps        0, 104.33 ps
Port skew, clk, func / shift (ns)           0.231 / 0.379       0.202 / 0.369
Nets without parasitics                     0 of 37,370         0 of 37,363
Antenna nets; tile inputs checked           0; no               0; yes
DRC (main rules), LVS                       0, pass             0, pass
IR drop, VDD / VSS                          0.081% / 0.082%     0.085% / 0.081%
Workload power at typical (mW)              226.3               227.9
Cell area (um2)                             737,621             737,505
Mutants caught, all / control               27 of 30, 18 of 20  28 of 30, 19 of 20
==========================================  ==================  ==================

The project's own checks ran on the trial's build with ``make
own-checks`` at commit 87e39f4, and all 13 passed. Table 4.2 gives the
figures that changed.

==============================================  ==================  ==================
Own check                                       Run 028             Run 030
==============================================  ==================  ==================
Insertion through the hierarchy, skew (ns)      4.168 to 4.907,     4.155 to 4.863,
                                                0.739               0.709
Tile models against flat timing (ns)            0.057               0.049
Top models against the top's own timing (ns)    not built           0.039 (slow),
                                                                    0.022, 0.012
Top hold buffers                                3.90%               3.92%
==============================================  ==================  ==================

The tile's figures, its hold buffers (2.90%) and insertion (1.956 to
2.275 ns), are those of run 028, since the tile was not rebuilt.
``make views NUM_THREADS=4`` then wrote both levels' hand-off into
``build/views``, the top's abstract with gate area on its 98 inputs.

6 Not run
=========

- At commit aeff10f, make found both levels of the trial's build up to
  date: the tile's synthesis ran again on its changed design file and
  gave a byte-identical netlist, its views were written again with a
  byte-identical abstract, and no stage of either level ran.
- The tile was not rebuilt, and its sign-off here ran at commit cada05d
  (28 passed, the same figures as run 028). The release run rebuilds both
  levels on one commit.
- The top's stages from placement to routing ran at cada05d with the new
  tile views. Commits up to a3d24ca change none of their inputs, apart
  from the design files' bench lists, which rerun synthesis to an
  identical netlist.
- The cause of the 6 more excepted endpoints was not traced.
- Density and the kit's extra DRC rules were not run on the top.
