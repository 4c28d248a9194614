r19: slots reserved for the offered mask
========================================

The three rules of r14 hold every group to seven cycles but keep up to three
groups' positions unknown and return a credit ten cycles after it was used, so
none passes 0.7227 groups per cycle. We modelled one more rule, which knows
the position set of every group it admits and returns a credit in the cycle
the lane takes the entry. It was modelled in the reference model only. No RTL
was written and the testbench was not run.

Rule
----

The spine keeps one credit count per position, as in r14. The issue ready
stays a registered output and the port protocol is unchanged.

- The ready for cycle ``t + 1`` is decided in cycle ``t`` from the mask that
  the chosen port offers in ``t``. A ready cannot depend on the mask of its own
  cycle, so this is the nearest legal form of deciding from the offered mask.
- The port that transfers in ``t`` offers its next group only in ``t + 1``,
  so it gets no ready for ``t + 1``. The ready goes to the other port if it was
  valid in ``t`` and its group fits, and otherwise no port is ready. Without a
  transfer in ``t`` the arbitration policy picks one of the ports valid in
  ``t`` as now, and that port gets the ready only if its group fits. With both
  ports valid the transfers alternate under either policy.
- The group's start is the issue offset, a register that the spine advances by
  ``k`` each time it gives a ready. It is the running offset of the plan taken
  at the issue port instead of at F1, so every group gets the same offset as
  now. F1 only checks it. The start is not chosen from the credits, because a
  search over the credits would sit on the ready's path.
- Position ``p`` of the set ``{(r + j) mod 32 : j < k}`` fits when its credit
  count exceeds the bit of ``p`` in the set readied for ``t``, or when a lane
  transfer on ``p`` (``lane_op_take[p]`` and ``lane_op_valid[p]``) happens in
  ``t``. The ready is the AND of that over the 32 positions, with the tag FIFO
  and reset terms of the plan.
- The credit count is charged one cycle after the decision, with the set of
  the readied group if it transferred, and credited with the lane transfers of
  the same cycle. A withdrawn offer is never charged, so its credits come back
  one cycle late.
- The write grant is kept unchanged, and the model checks that it never holds.

The rule needs one thing that the interface note does not state: the mask
must not change while the port keeps its valid high. A new group has to be
preceded by at least one cycle with the valid low. The testbench already
drives the issue ports that way, and the reference model's offers never
change.

Credit loop
-----------

A group accepted in cycle ``a`` is written at the end of ``a + 7``, and
``lane_op_valid`` shows its entries from ``a + 8``. A lane transfer in
``a + 8`` frees the credit in that cycle's decision. The ready is registered,
so another group is accepted on that credit in ``a + 9`` at the earliest. The
loop is nine cycles from acceptance to acceptance, against ten under r14. It
is ten if counted from the deciding cycle ``a - 1``, in which the credit is
set aside. The seven cycles of the pipeline, the interface's rule for
``lane_op_valid`` and the registered ready each set one part of it, so no rule
under this protocol and pipeline returns a credit sooner.

With every group dense and lanes that never stall, the model accepts exactly
``STAGE_DEPTH / 9`` groups per cycle, and a test checks that every credit is
reused every nine cycles. A mixed group uses 16 positions on average, so 0.9
groups per cycle needs 0.45 x 9 = 4.05 credits of every position in the loop
even with lanes that never stall. Depth 4 cannot reach 0.9 under this rule,
whatever the lanes do.

Results
-------

The runs use the same settings as r14: 5,000 groups after 200 of warm-up,
eight seeds and a return latency of four cycles. The longest forward time is
taken over every group, warm-up included. The figures are from commit
de70f6c.

.. list-table:: Offered mask at depth 4
   :header-rows: 1

   * - seed
     - mixed, groups per cycle
     - mixed, longest forward time
     - stress20, groups per cycle
     - stress20, longest forward time
   * - 1
     - 0.6358
     - 7
     - 0.5070
     - 7
   * - 2
     - 0.6429
     - 7
     - 0.4901
     - 7
   * - 3
     - 0.6432
     - 7
     - 0.4992
     - 7
   * - 4
     - 0.6421
     - 7
     - 0.5058
     - 7
   * - 5
     - 0.6436
     - 7
     - 0.4975
     - 7
   * - 6
     - 0.6394
     - 7
     - 0.5008
     - 7
   * - 7
     - 0.6356
     - 7
     - 0.5066
     - 7
   * - 8
     - 0.6390
     - 7
     - 0.5013
     - 7
   * - mean / min
     - 0.6402 / 0.6356
     - 7
     - 0.5010 / 0.4901
     - 7

.. list-table:: Offered mask at depth 6
   :header-rows: 1

   * - seed
     - mixed, groups per cycle
     - mixed, longest forward time
     - stress20, groups per cycle
     - stress20, longest forward time
   * - 1
     - 0.8625
     - 7
     - 0.7067
     - 7
   * - 2
     - 0.8744
     - 7
     - 0.6859
     - 7
   * - 3
     - 0.8734
     - 7
     - 0.6951
     - 7
   * - 4
     - 0.8750
     - 7
     - 0.7082
     - 7
   * - 5
     - 0.8703
     - 7
     - 0.6961
     - 7
   * - 6
     - 0.8709
     - 7
     - 0.7018
     - 7
   * - 7
     - 0.8633
     - 7
     - 0.7013
     - 7
   * - 8
     - 0.8624
     - 7
     - 0.6966
     - 7
   * - mean / min
     - 0.8690 / 0.8624
     - 7
     - 0.6989 / 0.6859
     - 7

Against r14, in the mean of the mixed run (lowest seed), with the cycles in
which no port was ready for want of a credit:

.. list-table::
   :header-rows: 1

   * - ``STAGE_DEPTH``
     - write grant at F7
     - r14 (b), credits and free start
     - offered mask
     - cycles waiting on a credit
   * - 4
     - 0.9373 (0.9306), 22 cycles
     - 0.4821 (0.4795), 7 cycles
     - 0.6402 (0.6356), 7 cycles
     - 36.0%
   * - 6
     - 0.9910, 16 cycles
     - 0.7227 (0.7188), 7 cycles
     - 0.8690 (0.8624), 7 cycles
     - 13.1%

Every group of every seed is written seven cycles after acceptance, so the
rule meets the nine-cycle bound with two cycles to spare. It does not meet
0.9 groups per cycle at depth 4 (0.6402, lowest seed 0.6356), nor at depth 6
(0.8690, lowest seed 0.8624). For information, the same command at depth 5
gives 0.7682 and at depth 7 gives 0.9328 (lowest seed 0.9270, ``stress20``
0.7723). Depth 7 lies outside the two to six entries that the requirements
accept and has no synthesized area.

A variant that gives the ready to the other known port when the priority
port's group does not fit was run in a scratch script outside the repository,
on four seeds of 2,000 groups. It moved the mixed figure by +0.011 at depth 4
and +0.005 at depth 6. It was not adopted, because a dense group could then be
passed over for as long as the other port offers smaller ones.

Cost of the ready
-----------------

The ready's next state runs from the issue mask pins (north edge, over the
spine) through a 32-bit popcount, the position set, the per-position test
against the credits and a 32-wide AND, to the D pin of the ``iss0_ready`` or
``iss1_ready`` register in the spine. The lane transfers enter at the
per-position test, from the ``lane_op_take`` pins on the south edge over the
spine. The set is either the thermometer of ``k`` rotated by the start, or the
thermometer compared with the free vector rotated back by the start. The
second form puts the five rotation levels on the take side, where they fit.

We synthesized a scratch description of this next state at depth 4 with Yosys
and ABC (``synth -flatten``, then ``abc`` with the ASAP7 SS libraries of one
flavour and ``strash; dch -f; map -D 300; buffer -p; upsize; dnsize; stime
-p``). It was not kept in the repository. ABC times the cells with its own
load model and no wires. The budget is the 937.5 ps period less the input
delay, 30 ps of uncertainty and about 22 ps of setup of the scan flop at SS.
It is given before the 5% derate and the wires.

.. list-table::
   :header-rows: 1

   * - path to the ready register
     - budget
     - LVT, cells
     - LVT
     - SLVT
   * - ``iss*_mask``, set rotated on the mask side
     - 545 ps (340 ps outside)
     - 23
     - 764 ps
     - 626 ps
   * - ``iss*_mask``, free vector rotated
     - 545 ps
     - 20
     - 608 ps
     - 490 ps
   * - ``iss*_valid`` to the start and port choice
     - 545 ps
     - 15
     - 337 ps
     - 298 ps
   * - credit and set registers, which bound ``lane_op_take``
     - 415 ps (470 ps outside)
     - 14
     - 297 ps
     - 276 ps

In the better form, roughly the first 14 cells (425 ps in LVT) form the
popcount, and the thermometer, the per-position test, the AND tree and the
port gating take the other 183 ps. The mask path
misses by about 63 ps in LVT before wires. In SLVT it keeps about 55 ps, less
about 25 ps of derate and the wire from the north pins. The take and valid
paths fit in both. Whatever the spine updates after the ready (credits, the
readied set, the next issue offset) must not wait for it. The full next state,
with the set rotated on the mask side and the offset added after the port
choice, came to 1,004 ps in LVT. Both ports' sets and ``start + k`` are
therefore registered, and the registered ready selects them in the next cycle.
The rule would need the mask path in SLVT and the popcount placed next to the
mask pins, with little margin left. No placement or STA backs either point.

Commands
--------

::

   python3 -m model throughput --slots offered --depths 4 6 --per-seed --jobs 4
   python3 -m model throughput --slots offered --depths 5 7 --jobs 4

Each ran in under 20 s on four threads. The model's tests (``make model``)
check the credit invariant (credits equal occupancy plus the writes in flight)
on both runs, the seven-cycle forward time at depths 4 and 6, the nine-cycle
reuse, withdrawn offers, one port alone getting every other cycle, and an
overbooked credit count, which the write grant check catches.

Not checked
-----------

No RTL was written for the rule and the testbench was not run on it. The
ready paths were not placed, and apart from the scratch ABC estimate above
they were not timed. The interface note was not changed to state that the
mask holds while valid is high. Under this rule a port that offers alone gets
at most one group every other cycle, and port 0 first no longer lets port 0
transfer back to back. Neither was weighed against the register file's needs.
The lane model is the mixed run's own assumption.
