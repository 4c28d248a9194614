Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix taken into the plan or the reason for none, and the test or
run that covers it. Rows R12 and R13 come from a second reading of the plan. Rows R14 to R17
come from a review of the tile's clock tree change in the Clocking section. Rows from R18 onwards
come from a review of the release 1.1 Clocking section, covering the top trunk and the tile's stage
gates, against the flow's scripts and runs r20 and r21. Row R26 comes from the first start of the
release run, and row R27 from a review of the reset paths across the two clock domains.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Under the first lane model (each position idle 20% of cycles in bursts,
       20% of groups in dense runs) a cycle model of the write grant gave
       0.87 groups per cycle at a mean burst of 1.25 cycles and 0.47 at four.
       One full bank holds the whole group.
     - high
     - The lane model is restated from the lanes' structure: a lane stalls
       both its positions, lanes stall independently, 10% of cycles, mean
       burst two cycles, masks uniform over 0 to 32 active elements. The
       reference model gives the throughput by depth in the plan.
     - bench run ``mixed`` (figure ``mixed_groups_per_cycle``, goal at least
       0.9); the model's depth table; information run ``stress20``
   * - R2
     - A registered lane operand output loaded in the cycle a bank is first
       written still holds the old read when ``lane_op_valid`` rises, so the
       lane takes a stale operand.
     - high
     - ``lane_op_data_a`` and ``lane_op_data_b`` come from the bank flops
       through the read multiplexers. Tiles load their read pointers from the
       broadcast take vector in the cycle it arrives.
     - bench run ``lanes`` (banks emptied and refilled while the lanes take
       every cycle, every operand checked); lane output budget in timing
   * - R3
     - A power virus with full masks leaves every compaction switch straight,
       and the rotation settings follow the offset alone, so not every switch
       can flip.
     - high
     - The reference model searches for the mask sequence near 16 active
       elements that flips the most switches. The plan states the count
       reached and the bound. Switches that carry only inactive elements keep
       their setting. No logic is added to raise power.
     - bench run ``power_virus`` (figure ``switch_flips_per_cycle``), which
       is the power and IR workload
   * - R4
     - A lane that stops taking for six cycles at depth 4 fills its bank, and
       a group accepted in cycle 0 is written in cycle 13, beyond the
       nine-cycle bound.
     - medium
     - The specification keeps the requirement's wording. Meeting the bound in
       wall-clock cycles needs slots reserved at acceptance, which no depth
       from 2 to 6 can feed at 0.9 groups per cycle. The conflict is an open
       item.
     - bench latency assertion (seven cycles plus the cycles held); figure
       ``max_forward_cycles`` from run ``mixed``, a listed miss above nine;
       run r14 (three ways of reserving slots at acceptance in the reference
       model, ``model/tests/test_forward_latency.py``)
   * - R5
     - Ready outputs rise before the tiles leave reset, so the first group is
       cleared by the tiles' late reset. A grant register reset to zero would
       keep the forward clock gates shut through reset.
     - high
     - Readies and ``lane_op_valid`` stay low until a local copy of the reset,
       delayed by the broadcast stages, has released. The grant is forced on
       during reset. The minimum reset length counts these stages.
     - bench run ``resets``
   * - R6
     - A reset asserted mid-cycle while a ready is high lets a transfer
       complete on the next edge into logic that is being reset.
     - medium
     - Every ready output is gated by its domain's synchronizer output, which
       asserts without a clock. The reset-to-ready path has a delay bound with
       a written reason in the constraints.
     - bench run ``resets`` (reset in every cycle of a transfer on every port
       and in each phase of ``axi_clk``)
   * - R7
     - Counters on ``axi_clk`` miss events that come on every ``clk`` cycle.
       Counters on ``clk`` could be read while the core domain is in reset.
     - medium
     - Counters count on ``clk``, saturate, are cleared by the core reset and
       kept by the AXI reset. AXI readies stay low while either reset is
       asserted, the core reset holding them from an ``axi_clk`` edge (R27).
     - bench run ``axi``
   * - R8
     - The port driver named a cell flavour that the flow does not load.
     - medium
     - The limits name ``BUFx2_ASAP7_75t_L``.
     - ``signoff run --early`` at both levels in CI
   * - R9
     - One feed point per bump, with each bump carrying about 14 mA, scales to
       about 7% of drop against the top share.
     - high
     - Bump columns alternate rails on a 50 um grid with 20 um pads, each
       column has M9 straps of its own net, each strap under a pad gets a
       source point, and the 2.5% budget is split as 0.5% tile and 2.0% top.
     - sign-off ``ir`` at both levels on the power-virus activity; ``make
       ir-map``, ``make ir-flat`` and ``make ir-virus`` (runs r15 and r16)
   * - R10
     - A tile sized at 52% before hold buffers, clock tree and repair lands at
       56 to 64% after routing.
     - medium
     - The tile is sized so that the routed tile lands at 52%, confirmed at the
       first synthesis.
     - ``make -C flow tile-figures`` and ``top-figures`` after routing
       (runs r09 and r16)
   * - R11
     - Cell ceilings at twice the estimate let a much larger design pass the
       size check.
     - medium
     - Not adopted. The ceilings are twice each level's estimate because
       synthesis settings alone move the count by half. The count of the first
       synthesis is recorded in the plan.
     - the plan's cell count table from the first synthesis run
   * - R12
     - With 470 ps outside on both lane ports, a lane that qualifies
       ``lane_op_take`` with ``lane_op_valid`` in the same cycle has about
       33 ps for wires and logic. A lane that drives take from a register
       instead could take from an empty bank and corrupt the pointers.
     - high
     - ``lane_op_take`` is a ready that may be high at any time. An operand
       transfers only when take and valid are both high, and the spine ANDs
       them before it updates the occupancy, the valid outputs and the take
       broadcast.
     - bench run ``lanes`` (takes driven from a register, high on empty banks)
   * - R13
     - The tile's IR run starts from ideal M6 pins and the top run sees each
       tile as an abstract with evenly spread current. Drop along M6 between
       M7 straps, above a Benes band that draws half the tile's power, is in
       neither share, so the sum can pass while the real drop is 3.0% against
       2.5%.
     - high
     - The per-instance IR map is built from one flat run, with the tile's
       extracted grid and located power-virus cell currents placed eight times
       under the top mesh, and held to 2.5% on each rail at 1.0 times the
       power-virus power.
     - ``make ir-flat`` at 1.0 times against 2.5% and ``make ir-virus`` at
       1.2 times against 3% (runs r13, r15 and r16)
   * - R14
     - The clock routing rule is not in effect. ``create_ndr`` takes a
       multiplier as ``*2``, and ``2*`` is rejected with twenty
       ``ODB-1009 Invalid input`` warnings, so the 66 ruled nets of r21 route
       at default width (24 nm on M4 and M5) with no spacing of their own.
       The flow goes on without an error.
     - high
     - Create the rule as ``-width {M4:M6 *2} -spacing {M4:M6 *2}``, and stop
       the flow when the rule's M5 width is not twice the layer's. The
       tracks that the rule takes from the Benes band on M4 to M6 are then
       measured at global route before it is kept.
     - ``flow/tile/pre_global_route.tcl`` reads the M5 width back and stops
       the flow (FLW-0975) when it is not doubled. Global route of r21's tree
       with the rule in effect (run r21): no overflow, M5 and M6 use 29.0%
       and 24.9% against 28.4% and 22.9% without it, skew at SS 58.6 ps
       against 57.5 ps. Detailed routing with the rule was not run. Usage
       over the Benes band alone was not measured.
   * - R15
     - Tile skew at SS is 58.1 ps built, against 50 ps for the release. The
       bank flops are still the latest sinks (322.9 to 348.0 ps at SS, pointer
       flops 316.6 to 339.0 ps, stage flops 289.8 to 328.9 ps), because the
       bank gate (47.8 ps with eight flops at SS) is slower than the leaf
       buffer it stands in for and the taps carry 11 to 22 gates. With the
       20 ps that routing added in r18, the routed tile reaches about 78 ps,
       and the top's 93.4 ps of r18 becomes about 104 ps against 100 ps.
     - high
     - Share the bank gates evenly over the taps, then balance after the
       move. Delay the early stage trees (benes3 at 295 ps mean) to the bank
       flops' mean arrival, since the builder balanced the trees before the
       gates were moved.
       The tile's skew at SS must be within 50 ps before the top is rebuilt.
     - Met for the tile in run r23 (commit 1c52b28): ``make -C flow
       tile-clock-report`` on the routed, signed-off tile gives 36.0 ps at
       SS and 20.4 ps at FF, with the stage gate delays of R21 and the bank
       gates still 12 to 21 per tap. ``top-clock-report`` on a rebuilt top
       is run r24
   * - R16
     - The move finds the pointer tree by the builder's names
       (``clkbuf*clk_regs*``) and checks only that one tap exists. If the
       builder clusters the 128 pointer flops or builds fewer levels, the
       nets one level above the leaves can be two or one (the root's own
       net), and 64 to 128 bank gates hang on one buffer with no error. At
       23 loads a tap already gives 49 ps of slew at SS.
     - medium
     - Fail the move when any tap takes more than 24 gates or when the gate
       clock pins' slew at TT exceeds 60 ps, and report the gates per tap.
     - ``clock_banks.tcl`` stops (FLW-0976) when a tap takes more than 24
       gates and reports the gates per tap; the slew check at TT is left to
       sign-off's clocks check on the routed tile, not yet run
   * - R17
     - The plan gives leaf clusters of up to 30 flops, but the builder made
       groups of up to 24 (``clustered in groups of up to 24`` in the tree
       log, largest leaf fanout 24).
     - low
     - The plan states the built figure (24 flops).
     - tree log of run r21 (``CTS-0029``)
   * - R18
     - The spine's target is moved earlier by a fixed 38.5 ps (SS) and
       31.3 ps (FF), measured once on run r20, whose routed east half net
       had 24 um on M4 and put the tiles' mean pin about 3 ps late. A route
       that keeps that net on M6 leaves the spine about 3 ps late, and a
       detour elsewhere moves it again. The offset does not depend on the
       tile's insertion, because r20 measured both stages on the same views,
       but the delay count does. The plan's five delay buffers hold only for
       r20's tree-stage views (190.4 ps at SS). A top build with the offset of
       commit 87c8e64 on the views of r21's routed tile put ten on the spine's tap and twenty on
       ``axi_clk`` (FLW-0989), before any stage gate delay raised the
       tile's insertion. The trunk ECO only speeds buffers
       up. It trims a late spine through its tap and delay buffers, but an
       early spine only through the half, side and pair buffers that all
       tile paths share, a few ps per swap (r18: 14 swaps took the spread
       from 43.3 to 21.0 ps at SS).
     - medium
     - Aim the spine a few ps late of the corrected target (for example
       5 ps), so that what remains is on the side the ECO can trim. The
       plan drops the figure of five and says that the count follows the
       tile views. The offset is measured again from the release run's
       routed top before the ECO.
     - Taken in commit 6facae8: the target keeps 5 ps of the error (33.5
       ps at SS, 26.3 ps at FF) and the plan drops the figure of five. Run
       r22 (flow of 87c8e64, full 38.5 and 31.3 ps, r21's views) put the
       nine sinks 3.8 ps (SS) and 2.8 ps (FF) apart before any ECO, the
       spine 2.3 ps late and 1.5 ps early against the tiles' mean pin.
       In r24 (release 1.1's tile) the spine's delays ended 4.9 ps (SS)
       and 9.9 ps (FF) before their aim, a buffer step being about 12 ps at
       SS, so the spine came out the earliest sink and the nine sinks 7.2
       and 8.4 ps apart before the ECO (``make -C flow/top
       top-trunk-report`` on the routed top)
   * - R19
     - ``axi_clk`` keeps the estimate's target, but r20 measured the part of
       the error that lies in the trunk. Its tile pins came about 52 ps (SS)
       and 37 ps (FF) earlier routed than on placement estimates, and the
       spine's own path, which like ``axi_clk``'s does not ride the trunk,
       14.5 and 6.5 ps earlier. With those shifts the top build of R18
       (``axi_clk`` registers at 511.3 and 308.3 ps against the tiles'
       515.4 and 317.4 ps on estimates) routes to ``axi_clk`` registers
       about 33 ps (SS) and 21 ps (FF) after the tiles' registers, and about
       30 and 25 ps after the spine's ``clk`` registers that are timed with
       them (counter reads into the AXI read data, the policy register into
       the core logic). The ECO's ``axi_clk`` step must then swap most of
       its twenty delay buffers to pull them back.
     - medium
     - Aim ``axi_clk`` at the spine's corrected target, since its tree
       starts at the spine and does not ride the trunk either. The plan says
       so in place of keeping the estimate's target.
     - Taken in commit 6facae8. Run r22, before it, had ``axi_clk`` 45.3 ps
       late at SS and swapped all twenty of its delay buffers. Then the trunk ECO's ``axi_clk`` lines (FLW-0975, FLW-0978), ``make -C
       flow/top top-clock-report`` and sign-off's timing check on the paths
       between ``clk`` and ``axi_clk``, not yet run
   * - R20
     - The top is repaired at global route, where r20 put the spine 45.4 ps
       (SS) and 35.1 ps (FF) after the tiles' mean pin, and extraction put
       it 33.9 and 20.0 ps after. From global route to extraction the spine
       moves 15.1 ps earlier at FF against the tile pins. A path from the
       spine into a near tile repaired to exactly the flow's 20 ps hold
       uncertainty on the tiles' clock pins, 12 ps above sign-off's 8 ps and
       sized on run r12, reads about 3 ps short at FF once extracted. The top
       has no hold ECO, and the trunk ECO keeps its swaps unless they make
       hold worse.
     - medium
     - Size the flow-only hold uncertainty on the tiles' clock pins from the
       shift between global route and extraction, 26 ps on r20's figures,
       with its reason in the constraints, and confirm the shift on the
       release run.
     - Taken in commit 6facae8 (34 ps in the flow's constraints). Then the trunk ECO's hold at FF before its swaps (FLW-0973) and sign-off's
       timing check (hold at FF) on the routed top, not yet run
   * - R21
     - Each stage gate is set against the bank and pointer flops' middle
       (332.3 ps at SS, 188.3 ps at FF) alone, whatever feeds it. Two tree
       builds with trial forms of the stage balance on r21's placement,
       which have no run record, differ by one buffer at two gates. In the first, ``benes1``
       ends at 340.6 ps mean and ``delay2`` at 320.2 ps. In the second,
       ``benes1`` ends at 314.3 ps, 10 ps before ``benes2``, which it feeds,
       and ``delay2`` at 339.4 ps, 16.8 ps after ``delay1``, which feeds it
       flop to flop. The repair after the tree inserted 1,753 hold buffers in
       the first and 3,106 in the second (1,797 with the rule as committed
       in 87c8e64, by its message), so the cost follows where each gate's
       rounding falls. At r18's 0.29 uW per hold buffer
       the difference is about 0.4 mW a tile and 3 mW for eight, against the
       release's power target.
     - medium
     - Choose each gate's count along the pipeline, so that no stage is
       clocked more than a few ps after the stage that feeds it, and among
       those counts take the one nearest the banks' middle. The hold buffers
       that the repair inserts after the tree are reported beside the gates'
       arrivals.
     - FLW-0965 and RSZ-0032 in the tile's tree log, sign-off's timing
       (hold at SS and FF) and power on the routed tile, not yet run
   * - R22
     - The plan says that a buffer goes in while it brings the gate nearer
       the middle, so a gate within half a step gets none. The script keeps
       a buffer that leaves the worse corner up to 2 ps further away, so a
       gate up to half a step and 1 ps early gets one and ends late. Its
       comment gives the reason the wrong way round. A stage clocked before
       the flops that feed it gains hold margin, and it is a stage clocked
       before the flops that it feeds (``benes1`` before ``benes2``) that
       needs hold buffers.
     - low
     - The plan states the rule as built, with its 2 ps bias to the later
       side and the reason, and the comment names the stage's own loads.
     - Taken in commit 6facae8. FLW-0965 in the tile's tree log gives each gate's count and
       arrivals
   * - R23
     - The stage gates' delay buffers are named ``clkdelay_*``, which none of
       the name patterns of the clock tree cell table matches
       (``clkbuf_leaf*``, ``clkbuf*``, ``clkload*``, ``delaybuf*``). The
       twelve BUFx2 of both tree builds would be missing from the release's
       before-and-after table.
     - low
     - Count ``clkdelay_*`` as delay buffers in the table.
     - the clock tree cell table of the release run's record, from
       sign-off's power on the routed tile, not yet run
   * - R24
     - No step of the release run judges the release's clock targets.
       ``make signoff`` runs both clock reports at 100 ps of skew and does
       not run the trunk report, so a tile at 58.9 ps, a top at 93 ps and
       nine sinks 36.7 ps apart all pass. The trunk report's default stage
       is ``6_final``, which the ECO has rewritten, and the routed database
       kept before the ECO has no SDC of its own name, so the report cannot
       read it. The stage balance can also drop out silently, because the
       flow calls ``balance_clock_gates`` only when the procedure exists and
       nothing fails when FLW-0964 is missing or a gate ends more than a
       step from its target.
     - medium
     - The tile's tree step requires FLW-0964 in its log, as the top's ECO
       step requires FLW-0977. The top's ECO step runs the trunk report at
       10 ps on the routed database before its swaps, with the SDC copied
       beside it. The tile and top clock reports add a verdict at the
       release's 50 and 75 ps, which goes to ``signoff/pending`` while
       missed and does not stop the run.
     - Partly taken in commit 6facae8: the tree step requires FLW-0964 and
       the routed database before the ECO gets its SDC. The verdicts at 50
       and 75 ps and the trunk report are read by hand into the release
       run's record, and are not steps of ``make signoff``. Then the release run's top checks once changed. Until then the ECO's
       ``Before`` lines (FLW-0970) and the clock reports' figures, read
       against the targets, not yet run
   * - R25
     - Rows R15 and R16 are still open. The stage balance takes up R15's
       second fix, and the two tree builds of R21 gave 34.0 and 36.3 ps of
       skew at SS on placement estimates (21.8 and 20.8 ps at FF). The bank
       gates are still shared unevenly (12 to 21 per tap, FLW-0973), and
       the bank flops, 322.9 to 348.0 ps at SS, remain the latest sinks.
       Routed skew and the slew at the gates' clock pins were not measured.
     - high
     - Keep R15 and R16 open until the routed tile is measured. If the
       routed skew at SS exceeds 50 ps, share the bank gates over the taps
       by count (at most 16 each) before the stages are balanced.
     - ``make -C flow tile-clock-report`` on the routed tile and
       sign-off's clocks check (slew) on the tile, not yet run
   * - R26
     - The tile's double-width clock rule of R14 cannot be drawn on M4 and
       M5: their width tables allow 0.024, 0.120, 0.216 um and up, nothing
       at 0.048 um. The first start of the release run (commit 6facae8)
       reached its tile's detailed route and was left with 68 RECTONLY
       violations on M4 and M5, all on ruled clock nets, after eight passes
       (9,227 after the first). R14's fix read back the width, which was
       doubled as asked, so it did not catch this.
     - high
     - The rule doubles the spacing only and keeps the default width, and
       the flow reads back a doubled M5 spacing at the default width
       (FLW-0975, commit ddc038e). The run was stopped and started again.
       R14's measurement of usage at global route stands for the width
       only in the r21 trial.
     - the release run's tile detailed route and sign-off's drc check on
       the tile, not yet run
   * - R27
     - R6's fix gated the issue readies by the AXI reset's synchronizer and
       the AXI readies by the core reset's, without a clock. A reset of the
       other domain that falls in mid-cycle reaches the ready, the register
       file's sample of it and the registers behind the accept over paths of
       different delay, a window of several hundred ps that no delay bound
       closes. The register file can count a group that the F1 stage does
       not take (lost or doubled), the tag FIFO count can end one off its
       entries, and the AXI master can see an AR accepted with no R to
       follow, or a B with no write. The issue readies were also released
       one ``clk`` edge earlier than the interface note gives.
     - high
     - Each side takes the other domain's reset from a copy registered on
       its own clock, and its own reset still drops its readies at once. The
       counters clear from the broadcast stage so that a read accepted at the
       AXI side's last edge returns the counts from before the reset, and the
       STALL_TAG_FIFO event is left out while the AXI copy holds the issue
       side. Zero-delay simulation shows the split only as a ready that falls
       before its clock edge, so the tests check at the ports that the held
       readies keep their value to the edge. The copies can go metastable on
       a fall that lands on their edge, with the rest of a period to settle.
     - bench runs ``reset_cross_issue`` and ``reset_cross_axi`` (both fail
       on the RTL before the fix), ``resets`` and ``axi``, sign-off's
       timing of the reset bounds
