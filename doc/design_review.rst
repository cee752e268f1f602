.. ---------------------------------------------------------------------------
.. design_review.rst
.. Findings of the plan reviews and their cover
.. ---------------------------------------------------------------------------

==========================
FDMT Design Review Record
==========================

1 Findings
==========

The plan was reviewed against the statement of work before design work
began, and a second time later. Each finding is a failing case worked
through the plan. Table 1.1 records the case, its severity, the fix that
the FDMT specification now carries, and the test or run that covers it.
Bench runs are named by their plusargs (``test=NAME``), and the schedule
and transform models by their commands.

Table 1.1 lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With r = 0x8000 and d = 1, a level 1 merge read row 1 of a level 0
       channel, which has only row 0.
     - high
     - M(0) = 0, and both child rows are clamped to M(l - 1), so level 1
       adds row 0 of both children (specification, section 2.1).
     - Transform model self-test of the child rows at 0x8000 and 0xC000
       for every level; ``test=extreme``.
   * - R2
     - A ratio write between the two streams' merges of one pair, or at a
       block start, mixed two ratio sets in one block.
     - high
     - The table is written only while the engine is idle; a write while
       it is not is dropped and sets STATUS.RATIO_ERR (section 2.3).
     - ``test=ratio_running``, ``test=registers``.
   * - R3
     - Tile 0's last chain flop drove tile 1's first through abutted pins
       with no top cells; hold failed by about 0.6 ns, and two tiles'
       internal delays added up to a 10.5 ns path.
     - high
     - Chain, configuration and scan ports are registered at the pin on
       both sides; west inputs carry a negative minimum input delay of
       -0.8 ns, and the top balances the tile clock pins.
     - Tile sign-off timing with the west-edge minimum delay; top timing
       across the abutted edges and the flat-timing script (not yet run).
   * - R4
     - Budgets measured from the tile's clock pin left a flop clocked at
       2.4 ns unable to meet the 2.725 ns output requirement.
     - medium
     - Budgets count from the mean clock arrival at the level's own
       registers (``at_mean_arrival``), and port registers sit near it.
     - Sign-off checks sdc, slack and clocks at both levels.
   * - R5
     - The register-port toggles acknowledged with reset data, or took an
       old acknowledge for a new write, under a one-sided reset.
     - medium
     - Replaced by the four-phase level crossing of S1 (section 5.6) and
       the reset lengths of section 6.2.
     - ``test=reset_core``, ``test=reset_cfg``, ``test=reset_both``.
   * - R6
     - A drain issuing one level 6 merge per rotation flooded the chain,
       and words were lost without an error.
     - medium
     - The drain is the normal schedule with only its level 6 slots
       active; a block ready during a drain starts at once (section 3.3).
     - ``test=drain``; schedule model with drains and cut drains.
   * - R7
     - A hold landing between the two streams' level 6 merges changed the
       word order on the chain.
     - medium
     - The sequencer stops only at the start of a rotation, with both
       streams' level 6 merges together (section 3.6).
     - ``test=ready_phase``, ``test=backpressure``; schedule model with
       random holds.
   * - R8
     - r = 0xC000 at level 6 gave off(64) = 48, beyond the low child's
       last row; the bound did not keep the index legal.
     - medium
     - The clamp is the specification's approximation, and section 2.2
       gives the first clamped trial for each level.
     - Transform model self-test; ``test=extreme``, ``test=maxsum``.
   * - R9
     - At 6 lanes a level 6 vector was 1.5 output words, and at 12 lanes
       the corner turn overflowed the 512x32 macro.
     - medium
     - ``LANES`` = 8 is the only legal value; the first cell count
       corrects the planned size, not the lane count (section 1).
     - First synthesis of each level, recorded in ``runs/``.
   * - S1
     - After an odd number of accesses both toggles were 1. A reset of
       both domains with the configuration side released first left the
       request at 0 and the acknowledge at 1, so the next write was
       acknowledged at once with the core in reset and never performed.
       Clearing the acknowledge on core reset instead made the core
       repeat the last write after an idle core reset.
     - high
     - Request and acknowledge cross as levels, both reset to 0, in a
       four-phase handshake. A transfer begins only when the synchronized
       acknowledge is low (section 5.6).
     - ``test=reset_both``, ``test=reset_core``, ``test=reset_cfg``.
   * - S2
     - After a stop, a drain and a ratio write, the first blocks of the
       restart combined history summed with the old ratios with merges
       using the new ones, unlike any model.
     - high
     - A performed ratio write schedules a history clear before the next
       block start; samples before it read as zero, in the RTL and the
       model (section 2.3).
     - ``test=restart`` (case ``restart``).
   * - S3
     - A configuration reset just before the core captured a request's
       address and data could change some bits before the capture, by
       clearing them or by reloading them from the port during the reset,
       so a write that no master issued was performed.
     - medium
     - Address, data and write flag are held in registers without reset,
       loaded only when a transfer begins outside the configuration reset,
       so they keep the request through the reset; the minimum
       ``cfg_rst_n`` length lets the core finish the old request first
       (sections 5.6 and 6.2).
     - ``test=reset_cfg``: 48 requests met by a configuration reset, with
       the master's lines switched to a write of another entry in the
       first cycle of the reset; only the first request may be performed.
       A zero-delay simulation cannot show a mixed capture itself, and the
       sign-off crossings check holds the structure as qualified data.
       ``make own-reset-order`` checks on each layout that the reset
       reaches the gate's enable ahead of every flop that it clears
       (0.201 ns at fast on release 1.3's layout; bad input
       ``reset_order``).
   * - T1
     - The SRAM data-in and address hold times (about 1.05 and 0.85 ns at
       slow) need about 600 nets of hold padding at the top, near
       19,000 um2 of delay cells.
     - tracking
     - None needed in the plan. It fits the 10% hold-buffer budget if the
       top's own cell area is at least about 190,000 um2.
     - The hold-buffer script on the first routed top (not yet run).

2 Changes after the first routed top
====================================

Three changes to the architecture followed the first sign-off of the
routed top (run 012): the scan chain structure, the reset distribution and
the top's clock distribution. Each was reviewed against the statement of
work and the changed sections of the specification by a reviewer who had
no part in it. The scan and reset changes were reviewed before they were
built, and the clock distribution while the first build on it ran. The
trunk's stage spacing (run 021) was reviewed in the same way, and its
findings are CK8 to CK13. The one trunk with a stage at each column, which
replaced it before run 022 built it, had a review of its own, whose
findings are CK14 to CK19.

Table 2.1 lists the findings on the scan chains (SC) and the reset
distribution (RS).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SC1
     - The tile's east lockup latch launches ``scan_out`` at half the shift
       period (20 ns), and the tile's shift output budget was also half the
       period, so the data was due at 19.745 ns (run 012: -1.002 ns at
       slow on 4 endpoints).
     - high
     - The scan edge gets budgets of its own, derived from the latch: the
       east output below half the period and the west input's minimum
       delay near half the period, adding up to the shift period with
       margin for the skew between tiles. The derivation and the changed
       shift constraints of the tile are built in run 022.
     - Tile sign-off, shift setup at ``scan_out[3:0]``: +1.008 ns at slow
       in run 022 (run 012: -1.002 ns).
   * - SC2
     - The interface specification gave "shift mode" as the func budget of
       the scan ports, though func timing gives them 4.25 ns and 3.8 ns,
       and no document gave the shift budgets, so a tester could not tell
       when to drive ``scan_in`` or strobe ``scan_out``.
     - medium
     - The interface specification, section 1, gives both modes' budgets.
     - Sign-off port budgets in func and shift.
   * - SC3
     - The specification said that tile 3's latch would leave the port half
       the cycle. Worked through, it leaves nothing: the latch opens at
       4.255 ns against a deadline of 4.455 ns in func, and at 20 ns against
       19.745 ns in shift.
     - low
     - Reworded with these figures (specification, section 6.1).
     - Document only.
   * - SC4
     - The chain tables stated which chains hold the ``cfg_clk`` flops,
       which follows from placement and not from the stitching rules.
     - low
     - The specification states the rule (one ``cfg_clk`` group with two
       latches in every chain that holds such flops), and the place stage
       logs the outcome.
     - ``make own-scan-fdmt_top``, which prints every chain's latches and
       clock changes.
   * - SC5
     - Chains 0 to 3 passed through eight top flops after tile 3, where one
       gives the rising-edge launch at ``scan_out``; seven shift cycles a
       pattern were lost.
     - low
     - One top flop at the end of each of chains 0 to 3.
     - ``make own-scan-fdmt_top`` chain lengths.
   * - SC6
     - The specification said each chain takes the flops nearest its own
       ``scan_out``, while the stitching takes the flops nearest any of the
       four pins and hands them out in pin order.
     - low
     - The specification describes what the stitching does.
     - Document only; func timing at ``scan_out[3:0]``.
   * - RS1
     - The specification said the release stages are placed so that no
       reset net crosses the die, but the synchronized reset still reaches
       the column 0 and column 3 stages, and the shared stage's net spans
       the logic channel from the input port to the collector.
     - low
     - Reworded: no column's reset net crosses the die, the synchronizer
       reaches the five stages on one net of five loads, and the shared
       net spans the logic channel.
     - Routed recovery at slow and removal at fast (run 020).
   * - RS2
     - ``test_mode`` falling with ``rst_n`` high after a scan can leave one
       column's release stage at 0 while the others are at 1, so that
       column is reset alone for one cycle.
     - low
     - The specification requires that ``test_mode`` changes only while
       both resets are low, and the bench fails any run in which it
       changes with either reset high.
     - ``test=reset_both,seed=2,verilator+rand+reset+2`` enters scan mode
       with both resets low, shifts for 24 cycles, leaves it, releases the
       resets and runs case ``basic`` bit-exact. The bad input
       ``bench_test_mode`` (``+scan_exit_late``) fails the check (run 029).
   * - RS3
     - The bench checks the ports only while ``rst_n`` is low, so nothing
       checks the release edge or the no-transfer rule in the cycles after
       ``rst_n`` rises, and a mutant that bypasses a release stage would
       likely survive.
     - low
     - The bench times the release at the ports alone, so that the RTL
       and netlist runs hold the same check: ``in_ready`` and
       ``out_valid`` stay low until ``in_ready`` rises exactly 517 clk
       edges after ``rst_n``, and the word offered in that cycle is
       accepted and its block comes out bit-exact (interface
       specification, section 2.3).
     - Every run's first release, and the mid-traffic resets of
       ``test=reset_core`` and ``test=reset_both``, on the RTL and both
       netlists. The bad inputs ``bench_release_bypass`` (column 2
       without its release stage) and ``bench_ready_early`` (``in_ready``
       one cycle early) fail the new checks, and so do three bad copies
       of the register port and the input port (run 029).

Table 2.2 lists the findings on the top's clock distribution (CK).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CK1
     - By the specification's own derivation the window ends at the target
       plus half the widest region's spread, 4.81 + 0.33 = 5.14 ns, past
       5.1 ns, and run 019 read 4.381 to 5.237 ns (0.856 ns) after the
       stage's legalization, on placement estimates. A trunk fed from the
       west edge costs about 2.3 ns to its east end and 0.9 ns down a spine,
       and every other region is padded up to it.
     - high
     - None in this build. The proposed fix is one trunk to the die centre
       that branches evenly to the four columns (about 1.8 ns to each), a
       tap of its own for column 0's corner-turn SRAM, and matching again
       after legalization. The specification says that the targets are
       not met.
     - ``make own-clock-fdmt_top`` on the routed top (run 020).
   * - CK2
     - The two trunks start at the port, so a tile flop and a top flop share
       no clock path beyond it, and 5% OCV on about 4.8 ns of each clock
       path costs about 0.48 ns of setup between them, 18% of the top's
       bank share of 2.725 ns.
     - medium
     - None in this build. Each column's tile tap and sink taps should
       hang from one shared stage.
     - Sign-off setup at slow on bank read paths into the tiles (run 020).
   * - CK3
     - The spine heads sit 698 to 741 um from the nearest trunk stage, over
       the 600 um repeater spacing, and the wire repair only covers the
       port's wire.
     - medium
     - None in this build. A spine stage in the logic channel at each
       spine is proposed.
     - Sign-off clock-pin slew at typical (run 020).
   * - CK4
     - The tree builder was given only the core clock's taps and the gate
       outputs, so the configuration clock's flops and gates hung on its
       first root delay cell (294.7 ps of slew at typical at the hold
       gate's clock pin in run 019).
     - medium
     - The configuration clock's tree is built from its port, under its
       root delay (commit fa2cb16).
     - Sign-off clock-pin slew at typical, shift hold at fast (run 020).
   * - CK5
     - The matching error is -0.07 to +0.11 ns, since a gap just over
       0.07 ns takes a whole sg13g2_buf_4 of about 0.18 ns, and the
       specification stated 0.07 ns.
     - low
     - The specification gives the band and widens the window by it.
     - FLW-0067 lines of the clock stage.
   * - CK6
     - A clock gate without loads, a gate without an output net or a column
       without pin-channel sinks would stop the script.
     - low
     - None yet; none of these occurs in this design.
     - None.
   * - CK7
     - The setup file still says a sg13g2_buf_16 stage costs about 0.1 ns
       (run 019 measured about 0.3 ns), and the cell class count took the
       trunk, tap, spine and pad cells for plain buffers.
     - low
     - The class count knows the new names. The setup comment is
       corrected after run 020, since every stage reads that file.
     - ``make cell-classes``.
   * - CK8
     - The trunk at 1200 um reads 4.271 to 5.103 ns (0.832 ns) in run 021,
       after legalization but before timing repair, so both targets are
       still missed, and run 019's repair moved each end of the window by
       about 0.1 ns more. The first draft of the section named only the
       skew miss.
     - high
     - The specification states that both targets are missed on these
       estimates, and names the remaining fixes.
     - ``make own-clock-fdmt_top`` on the routed top (run 022).
   * - CK9
     - With a repeater every 600 um of clock net, an 1800 um spacing should
       not be slower than 1200 um, yet run 021 read it 0.32 ns later. The
       repeater cell is the repair's own choice (the 1200 um trunk got
       sg13g2_buf_16 and sg13g2_buf_8), and no slew limit is set at the
       trunk stages' inputs.
     - high
     - None in this build. The 1800 um result is stated as unexplained.
       The trunk script should place its repeaters itself, with a named
       cell and an input slew limit, and report each stage.
     - None yet.
   * - CK10
     - The tile trunk and the sink trunk share only the port, so a bank
       read register and the tile flops it feeds have no common clock path,
       and 5% derates on about 4.7 ns of each path cost 0.24 to 0.47 ns of
       setup at slow and some hold pessimism at fast (finding CK2 again).
     - high
     - None in this build. One stage per column should drive that column's
       tile tap, channel tap and spine.
     - Sign-off setup at slow on bank read paths into the tiles (run 022).
   * - CK11
     - The taps are matched at slow alone. Delay cells, buffers and wire
       scale differently to the fast corner, where hold is signed off, and
       the section gives no window at typical or fast.
     - medium
     - None in this build.
     - Sign-off hold at fast and clock-pin slew at typical (run 022).
   * - CK12
     - The first trunk stages now sit 600 um from the port, so the port net
       carries over 1200 um of wire to two trunk inputs, and the two trunks
       start at different depths. The constraints drive every input,
       ``clk`` included, with sg13g2_buf_4.
     - medium
     - None in this build. A common sg13g2_buf_16 beside the port is
       proposed, together with CK10.
     - Sign-off clock checks (run 022).
   * - CK13
     - The section said that the trunk's east end sets the target, while
       run 021's latest sinks are the collector's entry flops, and it read
       as if the clock net repair applied only to the trunk.
     - low
     - Reworded: the east end set the target in run 019, the collector's
       gates are latest in run 021, and the repair covers every clock net.
     - Document only.
   * - CK14
     - The one trunk's window of 4.294 to 4.935 ns (0.641 ns) is read before
       timing repair and routing. If each end moves about 0.1 ns, as in run
       019, the skew reaches about 0.84 ns. The section gave the
       legalization effect as up to 0.5 ns, the script as 0.231 ns.
     - high
     - The specification says that the skew target may still be missed
       after routing, and both texts give 0.23 to 0.50 ns.
     - ``make own-clock-fdmt_top`` on the routed top (run 022).
   * - CK15
     - Every tap's delay cells stand below its column's stage, so a tile's
       and a bank register's clock paths share only the trunk up to that
       stage. Column 0 keeps about 4.1 ns of unshared path on each side,
       about 0.41 ns of setup at 5% derates, only about 0.06 ns better than
       two trunks.
     - high
     - None in this build. A hub per column that carries the column's
       padding above its split, with small corrections per region below
       it, is proposed. The specification states the limit.
     - Sign-off setup at slow on bank read paths into the tiles (run 022).
   * - CK16
     - The matching target is fixed in round 0. A region can pass the
       stated 0.11 ns bound without a message, and if the loop reaches its
       12 rounds the last delay cells are never measured.
     - medium
     - The stage warns (FLW-0068) when the loop ends on its round limit.
       The bound itself is not checked.
     - FLW-0066 to FLW-0068 lines of the clock stage (run 022).
   * - CK17
     - Columns are indexed by tile name where the stages are built and by
       position where sinks are grouped, so tiles named out of west-to-east
       order would hang a column's taps on another column's stage.
     - low
     - None; the tiles are named west to east in this design.
     - ``make own-floorplan-fdmt_top`` (tile order).
   * - CK18
     - Hold at fast across the abutted tile edges and on the shift-mode
       crossings between ``cfg_clk`` and ``clk`` depends on delay cells
       matched at slow alone.
     - medium
     - None in the tree. The flow now checks the shift-mode crossings'
       hold as a minimum delay, so that its hold repair covers them.
     - Sign-off hold at fast in both modes (run 022).
   * - CK19
     - The section gives no clock pin capacitance, input transition or
       driving cell for ``clk``, no insertion at each corner, no phase
       between ``clk`` and ``cfg_clk`` in shift mode, and does not say that
       the tile's 1.955 to 2.279 ns are constants of the top's script.
     - medium
     - None in this build. The integration notes give the clocks' sources
       and the shift clock.
     - Document only.

Run 022 built the one trunk and judged it. Through the hierarchy the clock
reads 4.036 to 4.897 ns at slow, so the latest sink meets 5.1 ns, and the
skew of 0.860 ns still misses 0.8 ns (CK8, CK14), with column 3's
corner-turn writer flops earliest and the collector's entry flops latest.
Hold passes at fast in both modes (+0.041 ns), the register port's shift
crossings included (CK18), and the worst bank read setup into a tile is
positive, with the only func setup miss on the ``out_ready`` input path
(CK10, CK15). The clock-pin slew target at typical is missed on 23 pins of
column 2's bank read word flops (CK3, CK11).

3 Clock closure in the top's ECO
================================

The top's ECO stage gained three clock steps (specification, section 6.3):
own leaves for sinks still over the slew limit, a fanout split of every
clock net, and delay at early leaves to hold the window through the
hierarchy. A reviewer who had no part in them read the statement of work,
section 6.3 and the steps' code after the trial on run 022's routed top
and while run 024 built them, so not before they were built. Table 3.1
lists the findings (EC).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC1
     - Each pad is placed on the pin it drives and the window is read
       again before the pad is legalized or its nets routed, as the taps
       once were (section 6.3: the late end moved 0.23 to 0.50 ns after
       legalization).
     - high
     - None in the ECO; the routed top is judged by the hierarchy
       insertion check on its extracted wires.
     - ``make own-clock-fdmt_top``: ECO estimate 4.175 to 4.914 ns, routed
       4.168 to 4.893 ns (run 024).
   * - EC2
     - The fanout split and the own leaves add a stage in front of whole
       subtrees before the window step, and nothing checks the late end.
     - high
     - The ECO warns (FLW-0071) when the pads move the window's end and
       (FLW-0070) when the window is still over its target.
     - Routed late end 4.893 ns in run 024 (run 022: 4.897 ns).
   * - EC3
     - Delaying early sinks costs setup on the paths they launch and hold
       on the paths they capture, at fast and in shift mode too.
     - high
     - Timing repair follows the clock steps on the same wires, and the
       second ECO round repairs both on the ECO's own routes.
     - Sign-off in both modes: run 024 missed hold by 0.001 ns at a padded
       corner-turn writer flop and setup by 0.066 ns on a bank write path;
       the second round's trial met both (+0.054 ns, +0.049 ns).
   * - EC4
     - If the tile's model marked ``cfg_clk`` as a clock, a tile's
       ``cfg_clk`` pin would enter the window and be padded every round.
     - medium
     - None needed: on the routed top the search for ``clk`` registers
       returns 6,244 clock pins, of which the tiles give only their ``clk``
       pins.
     - Pin listing on run 022's routed top.
   * - EC5
     - A leaf that also drives a clock gate, a latch, a tile pin or an
       earlier pad was padded at its input when its flops were early,
       delaying those loads too.
     - medium
     - Not built yet: a leaf with any load outside the window's registers
       is to be padded at its early sinks alone.
     - Routed late end unchanged in run 024 (EC2).
   * - EC6
     - A window still over its target after four rounds passed silently,
       and an early tile is never padded.
     - medium
     - The ECO warns (FLW-0070). An early tile is left to the taps'
       matching at the clock-tree stage.
     - Hierarchy insertion check.
   * - EC7
     - Arrivals are divided by 1.05; without a derate in the ECO's
       constraints every arrival would read 4.8% low.
     - medium
     - None needed: the flow's constraints carry the 5% derates. The ECO
       read 4.042 to 4.914 ns on run 022's routed top, and the insertion
       check 4.036 to 4.897 ns on its final database.
     - ``make own-clock-fdmt_top`` (run 022) against the ECO log (run 024).
   * - EC8
     - The 0.06 ns between the 0.74 ns target and the 0.8 ns limit is thin
       against the routing of the ECO's nets, and the window is derived at
       slow alone.
     - medium
     - None. The routed window is judged at slow, as the statement of work
       sets it; fast is not derived.
     - Routed skew 0.725 ns in run 024.
   * - EC9
     - A clock net of more than 64 loads stays over the fanout limit after
       one split, and groups sorted by x alone can put a buffer over an
       SRAM.
     - low
     - None; the one net split in run 024 had 16 loads.
     - Sign-off fanout check.
   * - EC10
     - Running the ECO twice on one database would collide on the fixed
       buffer names.
     - low
     - None needed: the stage always starts from the routed stage's
       database, and the second round uses names of its own.
     - Flow structure.
   * - EC11
     - The text gave own leaves only behind leaves of the largest size,
       while the code gives them to any sink still over the limit, and
       neither checks clock gate or latch clock pins.
     - low
     - The text now matches the code. Clock gate and latch clock pins are
       left to sign-off's clock check.
     - Document.
   * - EC12
     - The own leaf step of the first round judges the sinks after its
       leaf sizing, on the wires before its edits, and the second round
       sizes only leaves of buf_4 and buf_8. Run 033 signed off a read word
       flop 537 um from its buf_16 leaf at 153.64 ps at typical (0.196 ns
       at slow on the final wires).
     - high
     - The second round gives sinks still over 0.15 ns at slow a buf_8 of
       their own, grouped by place (commit ced5af7). Run 034: two such
       sinks, clock check passes.
     - Sign-off's clock check.
   * - EC13
     - The window step pads only the top's own sinks, and counts each tile
       with a fixed insertion. In run 033 the tile with diodes at its pins
       (1.946 ns at its earliest) and an earlier tile clock pin opened the
       window at 4.028 ns; the hierarchy skew was 0.889 ns against 0.8 ns.
     - high
     - A tile whose earliest flop comes before the window's floor is
       padded at its clock pin, and the tile's insertion is the one that
       its own check measured in run 033 (commit bd49d9f). Run 034: 4.119
       to 4.909 ns, skew 0.790 ns. The tile's insertion is still a constant
       of the ECO script, which must follow the tile when its clock tree
       changes.
     - ``make own-clock-fdmt_top``.
   * - EC14
     - The routing stage's antenna repair put 30 diodes on one net of the
       reset distribution; the ECO's fanout repair then split that net,
       and one sg13g2_buf_4 (``fanout42849`` in runs 033 and 034) drives
       only 8 of the diodes and no gate. The diodes also raise the count
       of endpoints behind the reset exceptions (run 033, section 7).
     - low
     - None; one cell and some leakage, and no timing or antenna effect.
       The fanout repair counts a diode as a load.
     - Reading of the final databases (run 033, section 7).
   * - EC15
     - The window step runs in the ECO's first round only. The second
       round's own leaves and the sizing after it move sinks ahead of the
       window again: in run 034 three read word flops of column 2 behind
       their own buf_8 came at 4.119 ns against the first round's floor
       of 4.165 ns, and the hierarchy skew was 0.790 ns against 0.8 ns.
     - high
     - The window step is one procedure in closure.tcl, and each pass of
       the final stage reads the window on the final wires and pads the
       early sinks again before its sizing. Run 036: 4.171 to 4.909 ns,
       skew 0.738 ns, on run 034's ECO database.
     - ``make own-clock-fdmt_top``.
   * - EC16
     - The scan stitcher kept a synchronizer's first stage off the end of
       a chain only. In run 038 it was the last ``cfg_clk`` flop of chain
       6, so the lockup latch where the chain changes clock became a
       second load of ``u_reg_port.u_acknowledge_sync.stage1``.
     - high
     - A first stage is also kept off the end of each clock's run in a
       chain (commit 70013ac). On run 038's placement the latch follows
       ``u_reg_port.acknowledge_seen``.
     - Sign-off's crossings check.
   * - EC17
     - The final stage's antenna repair adds diodes after the ECO's clock
       leaf step. In run 038 two diodes on a buf_16 leaf 560 um from a
       corner-turn flop of column 3 brought its clock pin to 156.91 ps at
       typical, against 150 ps.
     - high
     - Each sizing pass of the final stage gives clock sinks over 0.15 ns
       at slow a buf_8 leaf of their own (commit 70013ac). Run as a third
       pass on run 038's final database it gave 5 pins a leaf; that
       database was not judged.
     - Sign-off's clock check.
   * - EC18
     - The partition pin diodes went only beside standard cells that a
       tile drives. With the corner turns centred (run 038), the tiles
       drove two address pins of two corner turns over 183 um with no cell
       between, and the GDS antenna check read their gates at 239.23.
     - high
     - A diode also goes beside each macro input that a tile drives
       directly (commit ab49a97): 40 more diodes on run 038's clock tree
       database, not yet routed.
     - ``make own-antenna-gds-fdmt_top``.
   * - EC19
     - The tree builder can copy a tap and the clock gates behind it to
       split their load, and the copy of the tap hangs on the trunk. In
       run 040 it copied a channel tap and four corner-turn entry gates,
       whose flops were clocked at 0.9 ns against 4.7 ns, and the copies
       stayed out of the tap matching, so the ECO's pads could not close
       the window (2.09 to 4.98 ns after four rounds).
     - high
     - Each gate that the builder copies is matched as a tap of its own
       (commit 1047367, FLW-0124).
     - ``make own-clock-fdmt_top``; the clock stage's log (FLW-0066,
       FLW-0124).
   * - EC20
     - ``write_timing_model`` counts a tile's clock pin as a sink of the
       top's clock and leaves out the tile's own insertion, which the
       tile's model states as its clock tree paths. Release 1.3's slow
       top model gave ``clk`` an earliest insertion of 2.341 ns, the
       arrival at the tiles' clock pins, while the earliest flop is
       clocked at 4.302 ns, so a chip tree balanced against the model's
       range would clock the top about 1.9 ns early.
     - high
     - The views step takes each clock's insertion again with the
       internal latency of the tiles' models and writes it into the
       model (commit ff1312f, FLW-0133): 4.229 ns at slow.
     - ``make own-top-model`` compares each clock's insertion between the
       model and the top's own session; bad input
       ``top_model_insertion``.

EC12 to EC20 were not found by that review: EC12 and EC13 come from the
failures of run 033, EC14 from a reading of the final databases of runs
033 and 034 after those runs, EC15 from run 034's hierarchy check,
EC16 to EC18 from the failures of run 038, EC19 from the ECO log of run
040, and EC20 from a reading of release 1.3's top models against the
hierarchy check.

Run 025 built the second ECO round. Setup (+0.054 ns) and hold
(+0.049 ns) pass in both modes (EC3), the window reads 4.168 to 4.905 ns
(skew 0.738 ns; EC1, EC8) with no warning from the ECO (EC2, EC6), and
one clock pin stays over 150 ps at typical behind an own leaf that the
legalizer placed 440 um from its sinks.

4 Final-stage sizing, clock leaf groups and abutment straps
===========================================================

Three changes followed run 025: the own clock leaves of the top's ECO are
given to groups of sinks by place, the top's final stage judges slew and
capacitance once more after its antenna repair, and each net between
abutted tiles gets a strap inside its two pins (specification, sections
6.3 and 7). A reviewer who had no part in them read the statement of work,
the changed sections and the changed scripts while a trial built them on a
copy of run 025's top, and before the clean-checkout run. Table 4.1 lists
the findings (GR).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR1
     - Every net of a resized cell is routed again, and the antenna repair
       after it can add diodes, with nothing judging slew and capacitance
       afterwards, as in runs 025 and 026.
     - high
     - Sizing runs in passes, each followed by antenna repair of the nets
       it routed again, for at most two passes, until a pass finds no
       driver over a limit. The stage then reports what is left
       (FLW-0082).
     - Run 028: the second pass sized 1 driver, and sign-off's electrical
       check passes at every corner.
   * - GR2
     - The sizing pass changed cells without timing repair after it, and
       could buffer drivers from a stale list when all its rounds resized.
     - high
     - Setup is repaired by sizing and hold by buffers before the changed
       nets are routed, the violators are read again before buffering (in
       the ECO's second round too), and each session writes a report of
       its own.
     - Run 028: slack passes in both modes, +0.052 ns of setup and
       +0.050 ns of hold.
   * - GR3
     - A failed session left the first session's DEF, netlists and SPEFs,
       which later targets read.
     - medium
     - A failed session removes every output of the stage. The ECO stage
       now removes its first round's database when its second round
       fails (a trial's second round failed after its script was edited
       while it ran, and make would have taken the first round's database
       for the stage's).
     - Flow structure.
   * - GR4
     - A strap that is not made went unnoticed, since abutted nets without
       a wire passed the project's check.
     - medium
     - The stage stops (FLW-0079) if any net of two tile pins takes no
       strap, and ``make own-abutment`` requires a strap on every abutted
       net.
     - Bad input: one strap removed fails the check.
   * - GR5
     - A buffer inserted on an abutted net makes it a routed net of three
       pins, which the check skipped.
     - medium
     - The check requires every east pin facing another tile to be on a
       strapped net of two touching tile pins, and as many such nets as
       east pins.
     - Bad input: a buffer ahead of a tile 1 pin fails the check.
   * - GR6
     - The strap lies over the tile's obstruction on Metal3, and the flat
       and clock checks had not read a top SPEF with abutted nets in it.
     - medium
     - None needed: on a strapped copy of run 026's top, sign-off's
       routing, antenna and parasitics checks pass, and so do
       ``make own-clock-fdmt_top`` and ``make own-flat``.
     - Those runs (section 4 of run 027's record).
   * - GR7
     - The interface specification, a helper's comment and a check's
       message still said that abutted nets have no wire, and the plan
       did not describe the final stage's sizing.
     - low
     - Text corrected.
     - Documents.

The reviewer found no failing case in the grouping itself: the pin
channels are 140 um tall and 2 x 191.34 um of SRAM apart, so sinks within
60 um of one another share a channel and their buffer's centroid lies
among them. Run 028 built the three changes from a clean checkout, and
both levels ended in SIGNOFF PASS, with no clock pin over 150 ps at
typical (103.65 ps at worst).

5 Reset tests
=============

The statement of work asks for a set of reset tests. Table 5.1 maps each
to the bench run that covers it. Runs are named by their plusargs, and
the checks are those of run 029. The sign-off gate simulation repeats
every run on both levels' netlists from three random starts and from all
ones.

Table 5.1 lists the reset requirements and their cover.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Requirement
     - Covered by
     - Checks
   * - Each reset alone
     - ``test=reset_core,verilator+rand+reset+2`` (``rst_n``),
       ``test=reset_cfg,verilator+rand+reset+2`` (``cfg_rst_n``)
     - Register contents and completion of every transfer, reset values
   * - Each reset in mid-traffic
     - ``test=reset_core`` (a core reset after 48 output words of case
       ``basic``), ``test=reset_cfg`` (a read cut once a third of the first
       block has left), ``test=reset_both`` (both resets at a random point
       of a running case, in three orders)
     - The case after the reset is bit-exact, the stream does not notice
       a configuration reset
   * - An access in the first cycle after each reset ends
     - ``test=reset_core`` (a read in the first ``cfg_clk`` cycle after
       each swept core reset, and the input word in the first cycle of
       ``in_ready``), ``test=reset_cfg`` (a write and its read-back from
       the first ``cfg_clk`` cycle, or raised while ``cfg_rst_n`` is still
       low), ``test=reset_both`` (an ID read), and the first word of every
       case run
     - Data and completion, release timing of section 2.3 of the
       interface specification
   * - Resets at their minimum length, alone and together
     - ``test=reset_core`` and ``test=reset_cfg`` at 4 clk and 16
       ``cfg_clk`` cycles, ``test=reset_both`` order 0 with both at their
       minimum together
     - Every check of those runs
   * - From a random start state
     - ``test=reset_core``, ``test=reset_cfg`` and ``test=reset_both`` with
       ``+verilator+rand+reset+2`` at seed 1 in sign-off, six runs with
       seeds 2 to 5 in ``make bench``, and the gate simulation's starts
     - Every check of the run; the log prints a start probe word
   * - In each cycle of a transfer between clocks
     - ``test=reset_core`` (a core reset in every clk cycle of a read and
       of a write), ``test=reset_cfg`` (a configuration reset in every
       ``cfg_clk`` cycle of a write)
     - Completion, old or new value, the next access
   * - No port accepts a transfer while the logic behind it is in reset
     - Every run
     - ``in_ready`` and ``out_valid`` low during a core reset and until
       the release edge, ``reg_ack`` low during a configuration reset, no
       ``reg_ack`` rise for a request while the core is in reset
   * - A port on a divided clock
     - Not covered: the design has no divided clock
     - None
   * - A release inside a synchronizer's recovery window
     - Not covered: the zero-delay simulation cannot show it, and the
       bench releases every reset at a falling clock edge
     - Routed recovery and removal in sign-off timing

6 Antenna ratios across the tiles' edges
========================================

The top's antenna check in sign-off works on the database, where each
tile is its abstract: the tile's pins carry the gate and diffusion areas
of their nets inside the tile (integration notes, section 2.1), stated on
the pin's layer, and nothing of the tile's own metal. ``make
own-antenna-gds-fdmt_top`` reads the top's GDS with the tiles in it and
counts each diode from the layer at which it joins the gate (a copy of the
kit's antenna deck made at run time by ``scripts/antenna_gds.py``). On run
030's top it gave markers on 27 gate shapes, 10 of them over 220 against
the limit of 200 on the cumulative metal ratio. Table 6.1 lists the causes,
traced in the top's and the tile's final databases of run 030. Release
1.1 (run 031) has the same top: its final database is the same file as
run 030's, and the check gave the same figures on its GDS. On run 028's
top, built before the tile's abstract carried antenna areas, the same
check gave markers on 23 gate shapes, 6 of them over 220 (AG2 alone, worst
329.9, and 218.6 on Metal2 alone at another gate). The gates of AG1 and
AG3 passed 220 only in run 030, once the top's repair counted the tiles'
drivers as diodes on the pins' layer.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AG1
     - A tile output whose driver reaches its pin only through a higher
       layer inside the tile: the top's check counts the driver's
       diffusion from the layer at which the top's wire reaches the pin,
       where in the GDS the gate is not yet protected. The top's hold buffer
       ``hold42637`` on ``g_column[0].u_bank_feeder.bank_wdata[113]``
       (driven by tile 0's ``bank_wdata_o[113]``, a Metal2 pin whose net
       is routed on Metal2, Metal3 and Metal4 inside the tile) reads a
       ratio of 495 in the GDS; OpenROAD's check gives 447 on Metal3
       against a required 14,172, the limit with 0.709 um2 of diffusion.
     - high
     - Stating the diffusion on the layer at which it joins the pin does
       not serve: with the abstract of run 030's tile
       giving it on the highest layer of the pin's net for the 126 outputs
       routed above their pin's layer, OpenROAD's check on run 030's top
       still found 0 violations and counted the diffusion on Metal3 for
       this net. The remedy is physical: a diode inside the tile beside
       each pin. The tile's flow can fix one on the nearest free site at
       each signal pin at placement (``own_pin_diodes`` in its settings),
       on since the commit after release 1.1 (trials in run 031,
       section 7); the next release run checks both levels with it.
     - ``make own-antenna-gds-fdmt_top`` (fails on run 030's GDS).
   * - AG2
     - An input of tiles 1 to 3 that the previous tile drives by
       abutment has no top wire, so the top adds no diode; the metal of
       both tiles' nets adds up on Metal3 before the driver joins. Tiles
       1 to 3 read a ratio of 330 at ``hold9961`` on ``cfg_addr_i[1]``,
       whose own metal in the tile alone reads under 200.
     - high
     - The remedy of AG1, which puts a diode at both pins of each
       abutted net; on, as for AG1.
     - ``make own-antenna-gds-fdmt_top``.
   * - AG3
     - The top's diodes beside the gates that a tile drives are placed
       before global routing; hold repair then puts a buffer on such a net,
       which becomes its gate, far from the diode. ``hold42372`` on
       ``g_column[1].u_bank_feeder.bank_wdata[3]`` reaches tile 1's Metal2
       pin ``bank_wdata_o[3]`` on Metal2, whose driver joins it through
       Metal3 inside the tile (AG1), and its diode lies 114 um away: 216
       times its gate area on Metal2 alone, 220.2 in all.
     - medium
     - Not built yet: place the diodes again beside the gates of those
       nets after the last hold repair, or remedy AG1.
     - ``make own-antenna-gds-fdmt_top``.
   * - AG4
     - The tile's ``cfg_addr_i[3]`` reaches its hold buffer ``hold9970``
       over 190 times its gate area of Metal3 inside the tile, a ratio
       of 200.9 in the tile's GDS, where no driver is present.
     - low
     - None: within the margin that the check allows, and in the top's
       GDS, where a driver is on the net, none of the four tiles shows a
       marker on it.
     - ``make own-antenna-gds-fdmt_tile`` (passes with the marker
       counted).

7 Violations that the detailed router leaves
============================================

The first build of the tile with diodes fixed at its pins (a trial and
the first attempt at release 1.2, both stopped) ended its ECO stage's
detailed routing in the same state in every round from the 13th to the
64th: two Metal2 shorts at input A of one NAND3 (``_16412_``), between its
input net and the root net of one ratio table entry's gated clock. The
ECO had sized that entry's clock buffer beside the gate up to a buf_16,
and the clock net comes down over the gate to the buffer's input. Table
7.1 lists the findings (RV).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV1
     - A short or spacing violation that no round of the detailed router
       moves. The rounds after the 13th took about 50 minutes, and the
       stage would have handed the violations on to sign-off.
     - high
     - The ECO's and the final stage's routing stop after 20 rounds where
       a block sets no bound, and ``repair_last_violations``
       (``flow/lib/last_shorts.tcl``) moves each standard cell with a pin
       at a violation by its width and a micron, with the other cells
       locked and a stand-in on its old site, and routes its nets again.
       Mirroring the gate in place, tried first, moved the short to its
       input C under the same clock wire. On a copy of the tile's ECO
       database, in a session of its own, the move put the gate 14.9 um
       to the east and the router ended with no violation after 10
       rounds; in the ECO's own session the same move left RV2.
     - The sign-off command's DRC and the routing report of each stage.
   * - RV2
     - A violation at which no standard cell pin lies, or that a moved
       cell's net carries past the same point. In the trial of run 032
       the NAND3's input net still ran past the clock wire after the gate
       had moved, and two Metal2 spacing violations stayed.
     - medium
     - Where no standard cell pin lies at the violations, the nets that
       they name, clock nets included, are routed again from scratch
       (``reroute_violation_nets``). On a copy of that ECO database both
       nets routed again ended with no violation after 8 rounds. What is
       left after two rounds is reported (FLW-0117) and handed to
       sign-off, which fails on it. Clock buffers are never moved.
     - Sign-off DRC and the stage's routing report.
   * - RV3
     - The top's closure rounds (the ECO's second round and the final
       stage's sizing passes) and its final antenna passes route after
       the ECO's first routing but had no repair of what the router
       leaves. The top's first ECO on the pin-diode tile (run 032) left
       four Metal4 shorts of one clock pad net against VDD and an
       obstruction, which the next rounds would have carried on.
     - medium
     - ``route_changed_nets`` (``flow/fdmt_top/closure.tcl``) and the
       final antenna passes stop after 20 rounds where none is set and
       call ``repair_last_violations``, as the ECO and final stages do.
     - Sign-off DRC and the stage's routing report; run 033 is the first
       build with it.
