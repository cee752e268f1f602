.. ---------------------------------------------------------------------------
.. runs.rst
.. Table of flow and sign-off runs
.. ---------------------------------------------------------------------------

==============
FDMT Run Table
==============

Table 1 lists every run that decided something. Setup figures are at the
slow corner and hold at the fast corner, with the mode ``func`` SDC, 5%
derates and the clock uncertainty. Placement figures use ideal clocks and
estimated wires. The figures of runs 004, 006 to 010 and 012 are the
sign-off command's, on extracted parasitics; run 005's are the flow's at
global route after repair, on estimated wires. A dash marks a figure that the stage does not give. Run 014's
setup figure is the flow's, on the SPEF that its ECO stage writes. Each
run has a record in this folder: runs 010 and 011 are in run 009's, and
runs 013 and 014 in run 012's. Run 020's top figures were read from its
sign-off log before the machine stopped; the run has no verdict for the top.

Table 1 gives the runs.

===  =========  ==========  =============  =========  ========  =========  ========  ====  ==============  ===============================================
Run  Level      Commit      Stage reached  WNS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC   Cell area um2   Note
===  =========  ==========  =============  =========  ========  =========  ========  ====  ==============  ===============================================
001  fdmt_tile  e0d0da6     4_place        +0.219     0.000     -0.715     -         -     332,188         58.3% of 1215.84 x 480.06 um, scan stitched
002  fdmt_top   9aafa91     4_place        -1.650     -114.031  -0.144     -         -     683,532         estimate on placed tile views, 5060 x 2854 um
003  both       bf1e2d8     1_synth        -          -         -          -         -     407,583         top; tile 247,410 um2, cells 12,563 and 18,849
004  fdmt_tile  76e45de     8_final, GDS   -0.246     -5.303    +0.050     0         0     377,455         sign-off, func slow; shift -1.004 at lockups
005  fdmt_top   76e45de     6_route (GR)   -0.467     -1.8      -0.168     256       -     805,554         estimate on tile clock-tree views, not routed
006  fdmt_top   849c9a7     8_final, GDS   -1.216     -5.821    -          236       -     838,267         trial on run 004's tile views; DRC not finished
007  fdmt_tile  6e1c935     8_final, GDS   -0.058     -0.182    +0.051     0         0     377,598         sign-off OPEN, 25 pass; shift -1.004 at lockups
008  fdmt_top   6e1c935     8_final, GDS   -1.136     -2.632    -          236       -     857,113         sign-off DRC still running; tile of run 007
009  fdmt_tile  5a5e05b     8_final, GDS   -0.058     -0.182    +0.051     0         0     377,598         make signoff, clean checkout; same as run 007
009  fdmt_top   5a5e05b     8_final, GDS   -0.975     -2.862    -          -         -     -               make signoff; DRC, levels still running
010  fdmt_tile  17d13eb     8_final, GDS   -0.022     -0.046    +0.047     0         0     377,760         size-only ECO trial; electrical, clocks pass
011  fdmt_top   17d13eb     6_route        -          -         -          0         0     -               routing trial on run 008's clock tree
012  fdmt_tile  7cd8d82     8_final, GDS   -0.022     -0.046    +0.047     0         0     377,764         make signoff; OPEN, 27 pass; shift -1.002
012  fdmt_top   7cd8d82     8_final, GDS   -0.528     -1.841    -0.238     0         0     870,772         make signoff; FAIL (clocks); hold is shift's
013  fdmt_top   17d13eb     5_cts          -          -         -          -         -     -               clock tree probes, no timing repair
014  fdmt_top   7cd8d82     7_eco          -1.073     -         -          -         -     -               ECO trial on run 009's route; 117 limits
015  fdmt_top   fa216c4     5_cts          -0.927     -3.602    +0.050     -         -     727,358         shared ties, 2,675 of 13,440; run 012's netlist
016  fdmt_tile  15ffc99     7_eco          -          -         -          -         -     -               bank read buffers and 0.3 ns margin; ECO route not finished
017  fdmt_top   6ba3df6     4_place        -0.732     -18.875   -0.880     -         -     681,427         reset release stages; recovery +1.885 ns
018  both       62a5064     views          -          -         -          -         -     -               tile models against flat: 0.235 ns, was 0.650
019  fdmt_top   1f3c39c     5_cts          -0.803     -         -          -         -     -               clock trunk and region taps; 4.381 to 5.237 ns (estimate)
020  fdmt_tile  fa2cb16     8_final, GDS   -0.022     -0.046    +0.047     0         0     -               make signoff; OPEN, 27 pass; run 012's stages
020  fdmt_top   fa2cb16     8_final, GDS   -0.395     -         -0.088     0         -     747,362         make signoff cut off in DRC; see its record
021  fdmt_top   b695836     5_cts trial    -          -         -          -         -     -               trunk trials; 5.612 ns end at 600 um, one trunk 4.935 
022  fdmt_tile  864900c     8_final, GDS   +0.118     0.000     +0.049     0         0     380,262         make signoff; PASS, 28 checks; --release PASS
022  fdmt_top   c3bb669     8_final, GDS   -0.062     -0.062    +0.041     0         0     734,371         make signoff; OPEN, 26 pass; one trunk
023  fdmt_top   3191c9d     8_final trial  -0.056     -0.056    -          0         -     -               driver buffers in the ECO; slew pins 50 to 28
024  fdmt_top   9620cca     8_final, GDS   -0.066     -0.066    -0.001     0         0     736,645         make signoff-fdmt_top; OPEN, 26 pass; window 0.725
025  fdmt_top   5e865f2     8_final, GDS   +0.054     0.000     +0.049     0         0     737,450         make signoff-fdmt_top; OPEN, 26 pass; two ECO rounds
026  fdmt_top   44f3abb     8_final trial  +0.055     0.000     +0.049     0         -     -               third ECO round; 1 slew, 1 capacitance pin left
027  fdmt_top   e2d775d     8_final trial  +0.052     0.000     +0.050     0         -     -               leaf groups, final sizing, straps; 2 fast slew pins
028  fdmt_tile  4b32436     8_final, GDS   +0.118     0.000     +0.049     0         0     380,262         make -j2 signoff, clean clone; PASS, 27 checks
028  fdmt_top   4b32436     8_final, GDS   +0.052     0.000     +0.050     0         0     737,621         make -j2 signoff, clean clone; PASS, 29 checks
029  both       680f76d     bench          -          -         -          -         -     -               reset checks at the ports; top mutants 28 of 30
030  fdmt_top   a3d24ca     8_final, GDS   +0.061     0.000     +0.050     0         0     737,505         antenna-aware tile abstract; 29 pass, record fails
031  fdmt_tile  430e4dc     8_final, GDS   +0.118     0.000     +0.049     0         0     380,262         release 1.1, make -j2 signoff; PASS, 28 checks
031  fdmt_top   430e4dc     8_final, GDS   +0.061     0.000     +0.050     0         0     737,505         release 1.1; PASS, 30 checks; GDS antenna fails
032  fdmt_tile  dc3fd6c     8_final, GDS   +0.164     0.000     +0.034     0         0     383,219         pin diodes, last-violation repair; PASS, 29 checks
032  fdmt_top   dc3fd6c     7_eco          -2.364     -         -3.717     0         4     833,695         ECO round 1 on the diode tile; stopped, DPL-0036
033  fdmt_tile  b69df71     8_final, GDS   +0.164     0.000     +0.034     0         0     383,219         release 1.2 attempt; PASS, 28 checks; --release PASS
033  fdmt_top   b69df71     8_final, GDS   +0.058     0.000     +0.045     0         0     749,652         release 1.2 attempt; FAIL (clocks, 1 pin); GDS antenna passes
034  fdmt_top   bd49d9f     8_final, GDS   +0.067     0.000     +0.050     0         0     748,369         ECO clock fixes on run 033's route; design checks pass
035  fdmt_tile  256f6ac     8_final, GDS   +0.164     0.000     +0.034     0         0     383,219         release 1.2, make -j2 signoff; PASS, 28 checks; --release PASS
035  fdmt_top   256f6ac     8_final, GDS   +0.067     0.000     +0.050     0         0     748,369         release 1.2; PASS, 30 checks; --release PASS; own-top-model race
036  fdmt_top   fac11ed     8_final, GDS   +0.067     0.000     +0.050     0         -     748,950         final window pass on run 034's ECO; skew 0.738
037  fdmt_top   78fbd4a     6_global_rt    -0.011     -0.012    +0.040     152       -     715,848         floorplan study; i, 14.67 mm2, chosen of eleven
038  fdmt_top   78fbd4a     8_final, GDS   +0.065     0.000     +0.050     0         0     735,578         trial of i to GDS; FAIL (crossings, clocks), goal open
039  fdmt_tile  801bb44     8_final, GDS   +0.164     0.000     +0.034     0         0     383,219         mended port's release attempt; PASS; --release PASS
039  fdmt_top   801bb44     7_eco          -1.426     -53.733   -0.009     0         0     735,991         i with the mended port; out_ready paths; stopped
040  fdmt_top   e3585b4     7_eco          -0.333     -1.488    +0.044     0         0     733,910         release 1.2's stack; copied gates off the window; stopped
041  fdmt_tile  1047367     8_final, GDS   +0.164     0.000     +0.034     0         0     383,219         release command; PASS, 28 checks; --release PASS
041  fdmt_top   1047367     8_final, GDS   -0.218     -0.832    -          0         -     -               sign-off slack fails on 9 out_ready paths; stopped
042  fdmt_tile  dd290b3     8_final, GDS   +0.164     0.000     +0.034     0         0     383,219         release 1.3; PASS, 29 checks
042  fdmt_top   dd290b3     8_final, GDS   +0.000     0.000     +0.050     0         0     735,012         release 1.3; PASS, 30 checks
043  fdmt_tile  ff1312f     8_final, GDS   +0.164     0.000     +0.034     0         0     383,219         release 1.4 on run 042's databases; --release PASS
043  fdmt_top   ff1312f     8_final, GDS   +0.000     0.000     +0.050     0         0     735,012         release 1.4, models' insertion; --release PASS, 31
===  =========  ==========  =============  =========  ========  =========  ========  ====  ==============  ===============================================
