.. ---------------------------------------------------------------------------
.. 043_release.rst
.. Release 1.4: release 1.3's layout with the top models' clock insertion
.. ---------------------------------------------------------------------------

==================================================================
Run 043: Release 1.4, the Top Models' Clock Insertion
==================================================================

1 Run
=====

Release 1.4 is commit ff1312f. Against release 1.3 (commit dd290b3, run
042) it changes the views step (``flow/lib/views.tcl``), the top model
check (``scripts/top_model_timing.tcl``) and its bad inputs. No input of
a flow stage changes, so the design, the databases and the GDS of both
levels are release 1.3's.

``write_timing_model`` counts each tile's clock pin as a sink of the
top's clock and leaves out the tile's own insertion, which the tile's
model states as its clock tree paths. Release 1.3's slow top model
therefore gave ``clk`` an earliest insertion of 2.341 ns, the arrival at
the tiles' clock pins, while the hierarchy check reads the earliest flop
at 4.302 ns (design review, EC20). The views step now takes each clock's
insertion again with ``report_clock_latency -include_internal_latency``,
after it has found the model's own figures again without the internal
latency, and writes it into the model's clock tree paths (FLW-0133).

A clean clone of ff1312f beside the locked files had its build folder
linked to run 042's, and ran, at 22:10 UTC on 27 December::

    make views
    signoff run signoff/fdmt_tile.toml --release -j 2 --out build/signoff/fdmt_tile.release14
    signoff run signoff/fdmt_top.toml --release -j 8 --out build/signoff/fdmt_top.release14
    make own-checks

make rebuilt no stage. ``make views`` ran the views sessions of the top
again, since their script had changed, and the tile's views sessions,
which wrote files equal, byte for byte, to run 042's. A first top
release run at ``-j 6``, beside a reading of the top's GDS by the kit's
full DRC deck (section 7), was ended by the kernel's out-of-memory
killer at 773 s, after 26 checks had passed. The reading was stopped, and
the top's release run was started again at 22:32.

2 Views
=======

Table 2.1 gives the insertion of each clock's rising edge in the top's
models, counted from an ideal edge at the pin, as FLW-0133 logged it.

=======  =========  ==============================  ==============================
Corner   Clock      Release 1.3 (run 042)           Release 1.4 (run 043)
=======  =========  ==============================  ==============================
slow     clk        2.341 to 4.968 ns               4.229 to 4.968 ns
slow     cfg_clk    4.329 to 4.404 ns               4.329 to 4.404 ns
typical  clk        1.481 to 3.170 ns               2.674 to 3.170 ns
typical  cfg_clk    2.724 to 2.769 ns               2.724 to 2.769 ns
fast     clk        1.834 to 2.182 ns               1.834 to 2.182 ns
fast     cfg_clk    1.852 to 1.878 ns               1.852 to 1.878 ns
=======  =========  ==============================  ==============================

Only the earliest ``clk`` figure at slow and typical changes; the
falling edge's figures and the rest of each model are unchanged. The
latency report does not count every tile clock pin as a sink. Read on
run 042's database without derates, it takes ``u_tile3``'s pin (2.341 ns)
at slow while ``u_tile0``'s is reached at 2.313 ns, and at fast it takes
none, so that the earliest figure at fast is a top register's. Composed
from the tiles' pins and models, the earliest tile flop lies 0.028 ns
ahead of the stated minimum at slow and 0.023 ns at fast.

3 Sign-off
==========

At ff1312f, each level into a folder of its own::

    SIGNOFF PASS fdmt_tile: 29 passed; not applicable: frozen, macros,
    rebuilt, levels, faults
    SIGNOFF PASS fdmt_top: 31 passed; not applicable: frozen, rebuilt,
    faults

The tile's run took from 22:12 to 22:29 UTC and the top's from 22:32 to
23:05. The lock check passed on both levels, with no row in
``tb/pending``, and each record check compared the figures with
``runs/signoff.csv`` of run 042 and passed. The top's levels check read
the tile's sign-off report of run 042, whose tile inputs are those of
ff1312f. The top's DRC ran the kit's 590 main rules, the release setting
for a layout of over 10,000 cells. Each level's figures line equals
that of its release run in run 042, item by item: the top's setup slack
+0.000249 ns, hold +0.050103 ns, 227.94 mW and 1,072 excepted endpoints,
and the tile's +0.1636 ns, +0.034223 ns and 14.937 mW.

4 Own checks
============

``make own-checks`` ran at ff1312f on the same build from 22:20 to
23:01 UTC, and all 15 checks passed with run 042's figures, except that
the top model check now also compares each clock's insertion. Table 4.1
gives its figures.

=======  ================  ======================  =================================
Corner   Port slacks,      At                      Insertion, worst difference
         worst difference
=======  ================  ======================  =================================
slow     0.041 ns          hold of scan_in[4]      0.036 ns, clk rising edge
typical  0.023 ns          setup of out_data[29]   0.019 ns, clk rising edge
fast     0.012 ns          setup of out_data[29]   0.009 ns, clk rising edge
=======  ================  ======================  =================================

At slow the top's own session reads ``clk`` from 4.300 to 5.040 ns with
the driven clock port, and the model 4.264 to 5.004 ns.

5 Bad inputs
============

``CHECKS="top_model_insertion top_model_lib" tests/own_checks/run_bad_inputs.sh``
ran at ff1312f on the same build, and both cases failed as they must:

- ``top_model_insertion``, the slow model with the clock tree paths of
  ``clk`` 0.3 ns earlier: four insertion figures over the limit, the
  worst 0.336 ns.
- ``top_model_lib``, one output arc 0.3 ns slower: 0.276 ns at
  ``out_data[0]``.

The check with release 1.3's three models in place of the new ones
fails on the earliest ``clk`` insertion at slow (model 2.376 ns, own
4.300 ns) and at typical (1.503 against 2.715 ns).

The whole of ``tests/own_checks/run_bad_inputs.sh`` then ran at commit
56c6826 on the same build, with the tile's and top's netlists, the own
checks' top SPEF and the tile's SPEF named in the environment, in 17
minutes at 3 threads. Of its 23 cases, 21 failed as they must. Two were
reported as not caught:

- ``bench_cfg_request``: its bad RTL copy no longer applied, since the
  register port's mend (78a90b0) changed the line that it patches.
  Commit 7b700af rebases it with the same fault, and the bench then fails
  again (a write in the first cycle after a configuration reset does not
  complete). Commit dd8c194 adds ``make ci-bad-rtl`` to the test command,
  which tries every bad RTL copy on ``rtl/`` and fails on the old patch.
- ``flat_spef``: the run named the tile's SPEF of each corner
  (``TILE_SPEF_SLOW``, ``TILE_SPEF_FAST``), which take precedence over
  the case's bad ``TILE_SPEF``, so the check read the good files and
  passed. Run again without them, the case failed at 2.406 ns.

6 Readings beside the run
=========================

After the release runs, the order in which a falling ``cfg_rst_n``
reaches the holding registers' clock gate was timed on run 042's top
database. The synthesized enable is an inverter after ``sg13g2_nand2_1
_23149_``, whose input B is the synchronized reset (``cfg_sync_rst_n``)
and whose input A is a ``sg13g2_nor4_1`` of ``request``, ``reg_ack``
(through a buffer), ``acknowledge_seen`` and the inverted ``reg_req``.
The three flops are cleared by the same reset net, and the gate could
open during the reset only if input A rose before input B fell. A first
reading from ``report_checks`` and ``report_dcalc`` at slow and fast,
counting the clear side's two cells only, found a lead of at least 0.148
ns at fast. Commit 21e16d1 then added the own check ``make
own-reset-order`` (``scripts/reset_order.tcl``), which follows every
path from the falling reset port through a flop's clear arc to the gate,
and times both sides from the reset net's driver with the derates and
the own checks' extraction. On run 042's databases it passes, with these
leads of the reset at the NAND:

=======  ========================  =======================  ==============  ========
Corner   Cleared flop              Cleared flop's change    Reset (latest)  Lead
                                   (earliest)
=======  ========================  =======================  ==============  ========
slow     ``acknowledge_seen``      0.513 ns                 0.002 ns        0.511 ns
slow     ``reg_ack``               0.559 ns                 0.002 ns        0.557 ns
slow     ``request``               0.651 ns                 0.002 ns        0.649 ns
fast     ``acknowledge_seen``      0.203 ns                 0.002 ns        0.201 ns
fast     ``reg_ack``               0.222 ns                 0.002 ns        0.219 ns
fast     ``request``               0.253 ns                 0.002 ns        0.250 ns
=======  ========================  =======================  ==============  ========

Its bad input (``tests/own_checks/run_bad_inputs.sh``, case
``reset_order``) annotates 1 ns on the net from the reset's driver to
input B by SDF, and the check then fails at -0.847 ns.

The kit's density deck read the top's GDS beside the run (``make
density-fdmt_top`` with 3 threads, from 21:42 to 23:09 UTC, the runner in
5,184 s). Its status file could not be written, because the clone's
build link had been removed while it ran, so the runner's exit status
(1, rules fired) was written by hand and ``scripts/density_report.py``
read the result: 8 of 10 layers outside their global range, 358 windows
under their minimum and none over (integration notes, section 11).

7 Not run or still open
========================

- The kit's extra DRC rules did not run to the end on the top. A reading
  of the top's GDS by the kit's full deck (main and extra rules, in six
  parts) ran from 21:43 to 22:31 UTC and was stopped unfinished, when two
  of its parts held 23 GB and the first top release run was killed beside
  it. Its main-rule parts that had finished found no marker outside the
  kit's SRAMs (32,768 Metal1 pin off-grid markers, all inside the SRAMs'
  outlines). The extra deck (``sg13g2_maximal.drc``, 272 rules) then ran
  alone in deep mode with 6 threads from 23:08 and had not finished when
  its 3-hour limit stopped it (10,955 s, 10.4 GB, no rule reported).
- The top's func setup slack is +0.0002 ns, on ``out_ready`` to an
  output register.
- The design review's weaknesses EC5, EC9 and EC14 and tile mutants 90
  and 105 remain listed.
