.. ---------------------------------------------------------------------------
.. 029_reset_bench.rst
.. Reset tests at the ports and the surviving mutants
.. ---------------------------------------------------------------------------

=================================================
Run 029: Reset Tests at the Ports and the Mutants
=================================================

1 Cause
=======

Design review findings RS2 and RS3 were open. The bench checked the ports
only while ``rst_n`` was low, held ``test_mode`` at 0 in every run and
started every register from zero, so nothing checked the release edge,
the exit from scan mode or a register that is never reset but should be.
Run 028's sign-off left 7 mutants of the tile and 5 of the top alive
(section 5). The RTL is frozen and was not changed.

2 Bench
=======

The new checks look at the ports alone, so that the RTL runs and the gate
simulation of both netlists hold the same checks. Table 2.1 lists them.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - Rule
     - Runs
   * - Core release
     - ``in_ready`` and ``out_valid`` stay low after ``rst_n`` rises, and
       ``in_ready`` rises exactly 517 clk edges later, or no earlier when
       a ratio write schedules one more clear
     - Every release that is not cut by the next reset
   * - First word after the release
     - The word offered in the first cycle of ``in_ready`` is counted as
       taken, and a mismatch in the first block after a release fails as
       such
     - Every case run and the mid-traffic reset of ``test=reset_core``
   * - Configuration release
     - ``reg_ack`` stays low for at least 6 ``cfg_clk`` edges after
       ``cfg_rst_n`` rises
     - Every configuration release
   * - Access after a configuration reset
     - A write issued in the first ``cfg_clk`` cycle after the reset, or
       in the odd sweeps raised while ``cfg_rst_n`` is still low, and its
       read-back complete with the written data
     - ``test=reset_cfg``, each of its 13 swept resets
   * - Scan exit
     - ``test_mode`` changes only while both resets are low
     - Every run; ``test=reset_both`` enters and leaves scan mode
   * - Both halves full before RUN
     - After the mid-traffic reset the case is restarted without ratio
       writes (its ratios are the reset values), 2,048 words are taken,
       ``in_ready`` must then be low, and only then is RUN set
     - ``test=reset_core``
   * - Ratio clamp of 32-bit values
     - A RATIO_ALL write with any one of bits 31:16 set reads back 0xC000
       in every tile
     - ``test=registers``

The figure of 517 edges follows from the RTL and was measured in every
run: the core leaves reset on edge 3 (two synchronizer stages and the
release stages), the history clear begins on edge 4 and runs 512 cycles,
``input_blocked`` falls after edge 516, and the registered ``in_ready``
rises on edge 517. It now stands in the interface specification, section
2.3. The case runs first write CTRL and read STATUS, and the bench holds
back their ratio writes until ``in_ready`` has risen, so that their first
release is timed exactly. After a configuration release the first
acknowledge came 7 edges later for a top register and 11 for a ratio
entry.

Random start states were taken from the simulator, which fills every
register and memory model of both levels, and the bench's uninitialized
variables, before the first reset. ``+verilator+rand+reset+2`` was added
to the three reset runs of the sign-off list, which sign-off runs at
``+verilator+seed+1``. Each log prints the simulator's fill of an
uninitialized bench word as a check of the start.

Table 2.2 gives the random starts.

=====================================================  ===========  ====================================
Run                                                    Seed         Probe word
=====================================================  ===========  ====================================
The three reset runs in sign-off                       1            0x96b3d898
``test=reset_core`` in ``make bench``                  2, 3, 4      0x14c177c9, 0xf85525a4, 0x3867671c
``test=reset_both`` (bench seeds 3, 4) in make bench   2, 3         0x14c177c9, 0xf85525a4
``test=workload`` in ``make bench``                    5            0x36708d80
Gate simulation, every run, both netlists              1, 2, 3      as above, and 0xffffffff for ones
=====================================================  ===========  ====================================

Placed in a run's plusargs, ``+verilator+rand+reset+2`` works in the
sign-off bench and in the mutant runs, where it follows the command's own
``+verilator+rand+reset+1`` and replaces it (Verilator takes the last of
each). The gate simulation puts its own start after the plusargs, so
there it is overridden, and the netlists keep sign-off's three random
starts and the start of all ones.

The scan exit raises ``test_mode`` with both resets low, raises
``scan_en`` for 24 clk cycles, drops both, and only then releases the
resets as every run does. ``+scan_exit_late`` makes the bench drop
``test_mode`` four cycles after ``rst_n`` rises instead. It exists for the
bad input and is in no listed run.

``tb/run_bench.sh`` runs the 12 sign-off runs, which are those of both
design files, and six seeded runs. It takes ``BENCH_CORES``, ``BENCH_RUNS``,
``BENCH_RTL`` and ``BENCH_BUILD`` from the environment, for the bad inputs,
and writes each run's command line at the top of its log.

3 Bad inputs
============

``tests/own_checks/bad_bench.sh`` applies a patch from
``tests/cases/bad_rtl`` to a copy of ``rtl/`` in the build folder, builds
the bench on it, runs one run with ``+verilator+noassert`` (the netlists
have no RTL assertions, so the port checks must catch the fault alone)
and fails the input when the named check fires::

    CHECKS="bench_release_bypass bench_ready_early bench_ready_halves bench_cfg_release \
        bench_cfg_request bench_test_mode" tests/own_checks/run_bad_inputs.sh
    release_bypass: FAIL ERROR cycle 10579 (90027.4 ns): the first block after rst_n rose in cycle 44 is not bit-exact
    ready_early: FAIL ERROR cycle 560 (4761.4 ns): in_ready rose 516 clk edges after rst_n, expected 517
    ready_halves: FAIL ERROR cycle 11555 (98333.1 ns): both halves full with RUN clear: 2064 words taken, in_ready 1
    cfg_release: FAIL ERROR cycle 9007 (76652.8 ns): reg_ack rose 5 cfg_clk edges after cfg_rst_n, expected at least 6
    cfg_request: FAIL ERROR cycle 2910 (24762.8 ns): write in the first cycle after a configuration reset at cycle 0 did not complete
    test_mode: FAIL ERROR cycle 73 (621.2 ns): test_mode changed to 0 with rst_n 1 and cfg_rst_n 1

Table 3.1 lists the bad inputs.

==================  ========================================================  =================================
Input               Fault                                                     Check that fails
==================  ========================================================  =================================
release_bypass      Column 2 takes the synchronized reset without its         First block after the release
                    release stage                                             bit-exact
ready_early         ``in_ready`` rises in the last cycle of the history       Release count of 517 edges
                    clear
ready_halves        ``in_ready`` ignores the corner-turn halves in use        ``in_ready`` low with both
                                                                              halves full
cfg_release_bypass  The register port takes ``cfg_rst_n`` without its         ``reg_ack`` low for 6 edges
                    synchronizer
cfg_request_lost    A transfer begins only on a rise of ``reg_req``           Write in the first cycle after
                                                                              a configuration reset
scan_exit_late      ``test_mode`` falls after both resets have risen (bench   ``test_mode`` only with both
                    plusarg, no patch)                                        resets low
==================  ========================================================  =================================

With column 2 released one edge early, its tile's rotation phase leads
the others by one cycle, its words meet the chain in other cycles and
word 2 of the first block is wrong. With ``in_ready`` one cycle early
the data still comes out right, and only the release count fails. With
the late scan exit the core leaves reset on the raw port, and the
release count fails too (514 edges). Without the configuration
synchronizer only the top register read after the last reset of
``test=reset_cfg`` is early enough to fail (5 edges), since the ratio
accesses after the other resets still took 9 or 10 edges. The lost
request also stops the first accesses of the run, which the master's
time-out reports first. The 32-bit clamp check was seen to fail on a
copy of the RTL with top mutant 8 typed in, and in the mutant run
(section 5). The bad inputs ran at commit 680f76d.

4 Sign-off
==========

These ran on commit 680f76d, 3 jobs each, one after another, with run 028's netlists of
both levels in the build folder::

    signoff run signoff/fdmt_top.toml --only design,bench,coverage,gatesim -j 3 --out /var/cache/fdmt-bench/so-top
    signoff run signoff/fdmt_tile.toml --only design,bench,coverage,gatesim -j 3 --out /var/cache/fdmt-bench/so-tile
    signoff run signoff/fdmt_tile.toml --only mutants -j 3 --out /var/cache/fdmt-bench/so-mutants-tile
    signoff run signoff/fdmt_top.toml --only mutants -j 3 --out /var/cache/fdmt-bench/so-mutants-top
    BENCH_CORES=3 make bench

Every check that was run passed::

    fdmt_top   PASS  design       14 of 14 items passed, 1 s
               PASS  bench        16 of 16 items passed, 33 s
               PASS  coverage     3 of 3 items passed, 35 s
               PASS  gatesim      24 of 24 items passed, 317 s
    fdmt_tile  PASS  design       14 of 14 items passed, 1 s
               PASS  bench        15 of 15 items passed, 71 s
               PASS  coverage     3 of 3 items passed, 81 s
               PASS  gatesim      24 of 24 items passed, 194 s
    fdmt_tile  PASS  mutants      2 of 2 items passed, 221 s
    fdmt_top   PASS  mutants      2 of 2 items passed, 287 s
    make bench run_bench: all 18 runs pass

The gate simulation ran every run on the synthesized and the final
netlist of each level from sign-off's four starts, 96 runs a level. In
each level's runs the bench timed 120 releases at 517 edges and 8 at
3,595 edges, the latter in ``test=reset_cfg``, whose ratio writes add
clears. The scan exit and the six writes raised during a configuration
reset ran on both netlists. The workload still prints
``FIGURE block_cycles 1788``. The 12 listed runs took 13.7 s of CPU in
``make bench`` (11.2 s at commit c4289ab, before these changes), the
longest 1.71 s (``test=registers``), while another job loaded the
machine.

Table 4.1 gives the coverage before and after.

=========  ==========  ===================  ===================
Level      Measure     Run 028              Run 029
=========  ==========  ===================  ===================
fdmt_top   lines       913 of 915 (99.78%)  913 of 915 (99.78%)
fdmt_top   branches    326 of 329 (99.09%)  328 of 329 (99.70%)
fdmt_tile  lines       574 of 574 (100%)    574 of 574 (100%)
fdmt_tile  branches    172 of 172 (100%)    172 of 172 (100%)
=========  ==========  ===================  ===================

The two branches gained are the ``test_mode`` sides of the synchronizer
and the release stage, which the scan exit now takes. The line and branch
left set STATUS.OVERFLOW, which no legal traffic reaches.

5 Mutants
=========

The draw is the command's default and the RTL is unchanged, so the same
mutants were drawn as in run 028. Table 5.1 gives the results.

==========  =========  =================  =================
Level       Group      Run 028            Run 029
==========  =========  =================  =================
fdmt_tile   all        27 of 30 (90%)     27 of 30 (90%)
fdmt_tile   control    16 of 20 (80%)     16 of 20 (80%)
fdmt_top    all        27 of 30 (90%)     28 of 30 (93.3%)
fdmt_top    control    18 of 20 (90%)     19 of 20 (95%)
==========  =========  =================  =================

Two survivors of run 028 are now caught::

    8,all,caught,test=registers,"rtl/tile/fdmt_cfg_node.sv:58: u_tile3.u_cfg_node.data_w[18] stuck at 0 ..."
    93,control,caught,"test=reset_core,verilator+rand+reset+2","rtl/top/fdmt_block_control.sv:99: the case match for 'send_start = can_start & all_free;' stuck at 1 ..."

Top 8 drops bit 18 of the write data in tile 3, which only a value above
0xFFFF shows, since the clamp compares all 32 bits. The new RATIO_ALL
write of 0x00049012 then reads back 0x9012 from tile 3 instead of
0xC000. Top 93 lets block control send starts from S_START as well, in
the two cycles after a start from idle before the tiles' falling
``ctl_free_o`` reaches it. With both halves full at RUN it sends a
second start that the busy tiles drop, so the count of blocks and halves
slips and the run hangs with 1,040 of 3,120 words out.

The other ten survivors change nothing that the specification fixes at
the top's ports, under inputs that it allows. Eight change nothing at the
ports at all, and two (tile 90 and 105) move only the cycle in which
STATUS.IDLE rises. Each is worked through below from the RTL.

Tile 6 (``fdmt_merge``, bit 61 of ``copy_vector`` inverted). Bit 61 is
bit 13 of lane 3, in the zero byte that the corner-turn reader puts above
each 8-bit sample of a level 0 copy. The copy goes to the level 0 store,
which only the A1 read of a level 1 merge reads. At level 1 the offset is
0, 1 or 2, and the aligner's funnel gives output lane i the older
vector's lane i + 8 - off only for i < off, which reaches lanes 6 and 7
of the previous block.
Lane 3 of a copy is written and never read into a merge.

Tile 26 (``rotation_q[1]`` stuck at 0 in ``rotation_q < 325``). The
compare feeds ``ahead_level6_slot_q`` together with
``slot_phase_q == 0``. A pass start loads rotation 1 with phase 1 and
every issue advances both, the phase modulo 5, so the phase is always the
rotation modulo 5, and rotations stop at 446. Clearing bit 1 changes the
compare only for rotation 326 (read as 324), which is 1 modulo 5, where
the phase term is already 0. The mutant is equivalent.

Tile 31 (lane 5 ``bus_high[14]`` stuck at 0). Bus A carries stored
vectors of levels 0 to 5, whose lanes hold at most 32 x 255 = 8,160, and
after every core reset the history clear writes zero to every word before
any merge reads. Bit 14 of bus A is therefore 0 in every cycle in which
the aligner captures it.

Tile 90 (``inflight_next[3]`` stuck at 0) and tile 105
(``inflight_q != 0`` stuck at 0). The in-flight count then covers 2
cycles or 1 cycle after an issue instead of 10. It only delays
``ctl_free_o``, which also needs the tile idle with no request, no pending
level 6 merge and an empty output queue. After a block pass a level 6
merge is pending until the drain's slot 64, so ``ctl_free_o`` can rise
only after a drain's last rotation (324). The last merge of that drain
issued at rotation 320, four rotations (16 cycles or more) earlier, and
reached the queue at u = 6, so when the count starts every merge has
finished its bank reads and left the datapath. The mutants make
``ctl_free_o`` rise 8 or 9 cycles earlier. Block control then leaves
S_DRAIN, and STATUS.IDLE and STATUS.BUSY change, that much earlier, and
a ratio write decoded in those cycles is performed instead of refused.
The history clear that it schedules finds no merge reading the bank, and
the new ratio cannot reach a merge already issued. The specification
gives no cycle for the rise of IDLE, so no port check can tell the two
apart. This is listed as a weakness.

Tile 94 (``!pending_next`` stuck at 1 in ``ctl_free_o``). A block pass's
last issue (cycle c) sets the pending flag and an in-flight count of 10,
so ``ctl_free_o`` stays low until c + 10 without the flag. The tile's
``ctl_busy_o`` falls at c + 1, block control sees it at c + 2 and sends
a drain (or a start, when a block can start), which the tile takes at
c + 3, and the taken request holds ``ctl_free_o`` low until the pass
begins. During the drain
the mode holds it low, and the drain's slot 64 clears the flag before the
drain ends. No cycle has the flag set with every other condition of
``ctl_free_o`` met, so the mutant is equivalent in the top.

Tile 107 (``valid_w`` never reset) and top 21 (tile 0's ``token_u2_q``
never reset). The lost reset keeps each flop loading its D input during
reset. The input of ``valid_w`` is the register port's ``cfg_valid`` for
tile 0 (or the previous tile's ``cfg_valid_o``), and that of
``token_u2_q`` is ``token_u1_q``, both reset on the same edge. The
minimum ``rst_n`` of 4 clk cycles with the clock running, plus the 3
release edges, loads 0 into both on the first edge of the reset. Until
that edge the datapath registers behind them take no capture, because
their enables come from reset flops. The mutants are equivalent whenever
the clock runs during the reset, which the minimum length requires. The
random starts of section 2 do not change this.

Top 17 (raw ``rst_n`` inverted on the ``test_mode`` side of the core
synchronizer). The inverted input only reaches the clears of the five
release stages while ``test_mode`` is 1, and in that mode each stage's
output is the raw ``rst_n``, not the stage. ``test_mode`` may change only
with both resets low (now checked by the bench), and when it falls the
synchronizer's cleared second stage clears every release stage in the
same instant, so the stage value left by the mutant is never seen. The
scan exit of ``test=reset_both`` runs through this sequence and passes
with the mutant in place. The mutant shows only when ``test_mode`` falls
with ``rst_n`` high, which the specification forbids.

Top 99 (tile 1's ``ctl_busy_o`` without its block-pass term). Tile 1's
busy then lasts from the cycle after it takes a start to its next
rotation boundary (1 to 4 cycles) instead of the whole pass. Block control
uses busy in two places. S_START waits for all four tiles busy, which
still happens in the first cycle after the start, since all tiles took it
together. S_BLOCK waits for none busy, which the other three tiles still
set at their last rotation, in the same cycle. Starts are sent only when
the registered busy of all tiles is low, so tile 1 never meets a start
that its true busy would have refused. Nothing at the top's ports
changes.

6 Not Run and Weaknesses
========================

- Only the function checks were run (design, bench, coverage, gate
  simulation, mutants). Nothing of the layout changed, and the other
  sign-off groups were not rerun. Of the own checks only the six new
  bad inputs were run, and the four-state run of ``scripts/four_state.sh``
  was not repeated, since the RTL did not change.
- The exact release count holds only for a release that meets the
  synchronizer's recovery time. The bench releases every reset at a
  falling clock edge, so the case of one more edge is not simulated.
- The release count depends on no ratio write being performed before
  ``in_ready`` rises. The bench knows this from its own requests and
  relaxes the count to a lower bound otherwise, which is the case in
  ``test=reset_cfg`` and in the swept resets of ``test=reset_core``.
- The swept core resets of ``test=reset_core`` follow each other faster
  than the 517 edges of a release, so each cuts the previous release, and
  that run times only two releases: after the read raised during a core
  reset, and after the mid-traffic reset.
- ``out_valid`` is checked low only up to the rise of ``in_ready``. After
  that it stays low until the first block's words, which the output
  check holds only through their order and count.
- The scan exit shifts zeros into the chains only in the netlists. The
  RTL has no chains, and there ``scan_en`` only opens the clock gates.
- Tile 90 and 105 move STATUS.IDLE by 8 or 9 cycles, which no port check
  can see while the specification gives no cycle for it.
- The hand-written patches sit in ``tests/cases/bad_rtl`` with a README
  of their own. ``tests/cases/README.rst``, which the case generator
  writes, said that every file in the folder is generated until the
  generator's text was changed after this run.
