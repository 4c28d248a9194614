r14: slots reserved at acceptance
=================================

The nine-cycle forward bound is missed whenever a staging conflict holds the
forward path for more than two cycles (22 cycles in the reference model at
depth 4, worst of eight seeds of the mixed run). We tried three ways of
reserving staging entries at acceptance in the reference model, so that a
group that cannot get its entries waits at the issue port and never inside the
network. None of them was built in RTL, run in the testbench or synthesized.

Every attempt keeps a credit count per position in the spine: the entries of
that bank that are written or reserved by a group in flight and not yet freed
by a lane transfer. The rules modelled are the following.

- The issue ready stays a registered output. Its next value is decided from
  the credit register, the registered lane transfers of the previous cycle and
  the position set of the F2 group, which comes from the registered count and
  offset as in the current RTL.
- The F1 group, whose popcount is still being formed, and the group that
  transfers in the deciding cycle have no known position set, so each is
  counted at the worst case of one entry at every position. A ready is
  therefore given only while every position keeps one free credit for the
  group it admits and one for each of those two.
- The F2 group's credits are charged at the end of F2. A credit is returned
  only when a lane transfer frees its entry, at the end of the next cycle,
  once the spine has registered the transfer.
- The write grant is kept unchanged and the model checks that it never holds.
  A test checks that the credits always equal the bank occupancy plus the
  writes at F3 to F7.

Attempt (a) keeps round-robin rotation at depth 4. Attempt (b) adds an
occupancy-aware rotation, a third POLICY setting: the group starts at the first
position, from the running offset upwards, from which its ``k`` positions all
have two or more free credits. Otherwise it starts at the running offset. The
running offset then moves to the end of the group. The run lengths come from
the credit register of the previous cycle, so the start can be chosen in F2
without the F1 popcount on the offset path. The F2 chain (start, position set,
credit charge, ready) was not timed. Other rules for the start (three or four
free credits, the most free credits, or more than the fewest) were tried in a
scratch script outside the repository on 2,000 groups. They moved the mixed
figure at depth 4 by at most 0.011 from (a).

Attempt (c) is the better of the two at depth 6. That is (b), whose tile
synthesized to 3,365 um2 (24,673 cells) against 2,994 um2 (22,320 cells) at
depth 4. These area figures are r01's, and no synthesis was run for this
record. The margin of (b) over (a) at depth 6 is 0.001 in the mean, below the
seed spread.

Results
-------

The runs use the throughput mode's 5,000 groups after 200 of warm-up, eight
seeds, and a return latency of four cycles. The longest forward time is taken
over every group, warm-up included, from acceptance at the issue port to the
group's staging write.

.. list-table:: Attempt (a), credits at depth 4, round-robin rotation
   :header-rows: 1

   * - seed
     - mixed, groups per cycle
     - mixed, longest forward time
     - stress20, groups per cycle
     - stress20, longest forward time
   * - 1
     - 0.4810
     - 7
     - 0.4106
     - 7
   * - 2
     - 0.4841
     - 7
     - 0.4014
     - 7
   * - 3
     - 0.4830
     - 7
     - 0.4064
     - 7
   * - 4
     - 0.4808
     - 7
     - 0.4119
     - 7
   * - 5
     - 0.4830
     - 7
     - 0.4074
     - 7
   * - 6
     - 0.4824
     - 7
     - 0.4087
     - 7
   * - 7
     - 0.4796
     - 7
     - 0.4102
     - 7
   * - 8
     - 0.4817
     - 7
     - 0.4064
     - 7
   * - mean / min
     - 0.4819 / 0.4796
     - 7
     - 0.4079 / 0.4014
     - 7

.. list-table:: Attempt (b), credits at depth 4, start where credits are free
   :header-rows: 1

   * - seed
     - mixed, groups per cycle
     - mixed, longest forward time
     - stress20, groups per cycle
     - stress20, longest forward time
   * - 1
     - 0.4795
     - 7
     - 0.4110
     - 7
   * - 2
     - 0.4833
     - 7
     - 0.4021
     - 7
   * - 3
     - 0.4837
     - 7
     - 0.4095
     - 7
   * - 4
     - 0.4824
     - 7
     - 0.4113
     - 7
   * - 5
     - 0.4848
     - 7
     - 0.4067
     - 7
   * - 6
     - 0.4822
     - 7
     - 0.4083
     - 7
   * - 7
     - 0.4802
     - 7
     - 0.4104
     - 7
   * - 8
     - 0.4809
     - 7
     - 0.4074
     - 7
   * - mean / min
     - 0.4821 / 0.4795
     - 7
     - 0.4083 / 0.4021
     - 7

.. list-table:: Attempt (c), attempt (b) at depth 6
   :header-rows: 1

   * - seed
     - mixed, groups per cycle
     - mixed, longest forward time
     - stress20, groups per cycle
     - stress20, longest forward time
   * - 1
     - 0.7204
     - 7
     - 0.6083
     - 7
   * - 2
     - 0.7243
     - 7
     - 0.5928
     - 7
   * - 3
     - 0.7240
     - 7
     - 0.6004
     - 7
   * - 4
     - 0.7250
     - 7
     - 0.6049
     - 7
   * - 5
     - 0.7285
     - 7
     - 0.6000
     - 7
   * - 6
     - 0.7213
     - 7
     - 0.6060
     - 7
   * - 7
     - 0.7195
     - 7
     - 0.6070
     - 7
   * - 8
     - 0.7188
     - 7
     - 0.6026
     - 7
   * - mean / min
     - 0.7227 / 0.7188
     - 7
     - 0.6027 / 0.5928
     - 7

Against the current write grant, by depth (mean of the mixed run over eight
seeds, longest forward time over all seeds):

.. list-table::
   :header-rows: 1

   * - ``STAGE_DEPTH``
     - tile area (r01)
     - write grant at F7
     - credits, (a)
     - credits and free start, (b)
   * - 2
     - not synthesized
     - 0.6617, 31 cycles
     - 0.2195, 7 cycles
     - 0.2202, 7 cycles
   * - 3
     - not synthesized
     - 0.8474, 24 cycles
     - 0.3522, 7 cycles
     - 0.3518, 7 cycles
   * - 4
     - 2,994 um2
     - 0.9373, 22 cycles
     - 0.4819, 7 cycles
     - 0.4821, 7 cycles
   * - 5
     - 3,285 um2
     - 0.9771, 19 cycles
     - 0.6067, 7 cycles
     - 0.6074, 7 cycles
   * - 6
     - 3,365 um2
     - 0.9910, 16 cycles
     - 0.7219, 7 cycles
     - 0.7227, 7 cycles

Every attempt meets the nine-cycle bound on every seed with two cycles to
spare, because no group is ever held inside the network. None reaches 0.9
groups per cycle at any depth. Attempt (c) comes closest, at 0.7227 (lowest
seed 0.7188) in the mixed run and 0.6027 in ``stress20``, which leaves it
0.18 short of the goal on its lowest seed.

Cause
-----

The limit is the credit loop against the entries per position. A group accepted
in cycle ``a`` is written at the end of ``a + 7``, its entry can be freed by a
lane transfer in ``a + 8``, the spine registers the transfer and decides the
ready in ``a + 9``, and the credit admits another group in ``a + 10`` at the
earliest. With every group dense and lanes that never stall, the model accepts
exactly ``STAGE_DEPTH / 10`` groups per cycle, which a test keeps. A mixed
group uses half the positions on average, so 0.9 groups per cycle keeps about
4.5 credits of every position in the loop. The ready also has to keep up to
three credits free at every position for the groups whose counts it cannot
know, and a stalled lane keeps its two positions' credits until it resumes.
Depth 6 leaves too few for both. In (b), 51.8% of the cycles at depth 4 and
27.7% at depth 6 pass with no port ready for want of a credit.

The free start cannot help much for the same reason. The group that a ready
admits may be dense, so every position must have a free credit whatever start
its group later gets, and a stalled lane's positions are waited for in any
case. Round-robin rotation already spreads the load evenly.

Commands
--------

The runs were made at commit f7d7920 (the
``--slots``, ``--rotation free_credits`` and ``--per-seed`` options), each in
under 25 s:

::

   python3 -m model throughput --jobs 8 --per-seed
   python3 -m model throughput --slots acceptance --depths 2 3 4 5 6 --per-seed --jobs 8
   python3 -m model throughput --slots acceptance --rotation free_credits \
       --depths 2 3 4 5 6 --per-seed --jobs 8

The first one reproduces the plan's table of the current write grant. The
pinned figures of each attempt are in ``model/tests/test_forward_latency.py``.

Not checked
-----------

No RTL was written for the credits or the free start, and the paths of the
ready and of the start choice were not timed. Depths 2 and 3 have no
synthesized area. The lane model is the mixed run's own assumption.
