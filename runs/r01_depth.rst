r01: staging depth from the first synthesis
===========================================

The tile RTL of commit b2fe297 was synthesized with the flow's settings (``make -C flow tile-synth``,
LVT, slow corner, no adder map) with ``STAGE_DEPTH`` at 4, 5 and 6. The depth
is set to come nearest the planned 23,000 tile cells.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - area (um2)
   * - 4
     - 22,320
     - 2,994
   * - 5
     - 24,443
     - 3,285
   * - 6
     - 24,673
     - 3,365

Depth 4 is 680 cells (3%) below the estimate and the others are 1,400 to 1,700
above it, so ``STAGE_DEPTH`` stays at 4. The throughput figure of the plan
(0.9 groups per cycle, 0.937 in the reference model) is kept as planned.

The netlists of depths 5 and 6 were made from a scratch copy of the RTL with
only the package constant changed, and were not placed. The bank at depth 5
costs more than the added flops alone, because its pointers wrap at five.
