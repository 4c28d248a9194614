Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix taken into the plan or the reason for none, and the test or
run that covers it. Rows R12 and R13 come from a second reading of the plan. Rows from R14 onwards
come from a review of the tile's clock tree change in the Clocking section.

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
       asserted.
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
     - not yet covered; ``make -C flow tile-clock-report`` on the routed
       tile and ``top-clock-report`` on the rebuilt top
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
