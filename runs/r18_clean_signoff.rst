r18: clean sign-off run
=======================

Run r18 built both levels from an empty ``build/`` in a fresh clone with
``make signoff JOBS=8`` at commit 23cbdae (flow threads pinned at eight for
the tile and six for the top), in one piece: 3 h 13 min from 22:42 to 01:55
UTC, exit status 0. Both levels read SIGNOFF PASS, and every project check
passed.

What changed against r17
------------------------

- ``flow/tile/pdn.tcl`` centres the tile's M5 strap pairs in the core's width
  (commit c28a809), as the M6 pairs already were across its height. At the
  fixed offset of 0.3 um, the last pair's VDD strap did not fit the core and
  r17's tile dropped 0.520% on VDD at its east edge. The straps now lie at
  x = 1.200 (VSS) and 1.392 um (VDD) in the west and 76.800 (VSS) and
  76.992 um (VDD) in the east, 29 pairs of each, in a core from 1.08 to
  77.112 um.
- ``flow/top/eco_trunk.tcl`` undoes its swaps when a slack ends negative and
  below its figure before them (commit 2cb003a). It did not act in this run.
- ``make signoff`` runs ``signoff`` with ``--record`` at both levels (commit
  23cbdae), so ``runs/signoff.csv`` holds this run's figures.

During the run
--------------

Once the tile's flow had finished, ``signoff run signoff/vcn_tile.toml --only
ir`` ran on the routed tile with its own ``--out``. It read VDD 0.284% and VSS
0.284%, and failed only on the pending row ``vcn_tile:ir:drop/VDD``, under
which nothing failed any more. Commit b87ea00 removed that row, and the
clone was fast-forwarded to it while the top's flow ran. That commit changes
``signoff/pending`` alone, so the flow of both levels ran at 23cbdae and
every sign-off run and project check at b87ea00. The view manifest names
b87ea00 "with uncommitted changes": the change is ``runs/signoff.csv``,
written by ``--record``. The layout pictures in ``runs/`` were then written
from this run's databases by ``make -C flow tile-report top-report
pictures``, and the drop maps in ``runs/ir/`` copied from ``build/ir_flat``
and ``build/ir_virus``.

Tile
----

The hold ECO swapped two clock leaf buffers (hold at FF +5.7 to +6.1 ps in the
flow, setup at SS unchanged at +6.9 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r17
     - r18
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (``ir``)
     - SIGNOFF PASS (26 checks passed)
   * - die (um)
     - 78.192 x 105.03
     - 78.192 x 105.57
     - 78.192 x 105.57 (8,254.7 um2, goal 8,260)
   * - utilization, taps counted
     - 52.02%
     - 51.95%
     - 51.58% (limit 52%)
   * - setup at SS (sign-off)
     - +6.35 ps
     - +5.24 ps
     - +6.90 ps (``bcast_in[335]`` to ``bcast_out[335]``)
   * - hold at FF (sign-off)
     - +2.70 ps
     - +6.18 ps
     - +6.11 ps
   * - clk insertion at SS, skew
     - 229.9 to 331.0 ps, 62.9 ps
     - 228.9 to 334.0 ps, 66.0 ps
     - 231.3 to 338.4 ps, 67.4 ps
   * - static drop, VDD / VSS
     - 0.486% (VDD)
     - 0.520% / 0.31%
     - 0.284% / 0.284% (limit 0.5%)
   * - power (power virus, TT)
     - 28.94 mW
     - 29.09 mW
     - 28.87 mW
   * - SLVT share
     - -
     - 0.7%
     - 0.7% (187 of 28,349 cells)

The worst drop moved from the east edge to the west edge's broadcast line
buffers, (2.65, 4.59) um for VDD and (2.65, 4.32) um for VSS, 1.25 um east of
the first VDD strap on M5.

Top
---

The trunk ECO swapped fourteen buffers. The inner west pair was again the
latest sink before it, 43 ps after the outer east pair at SS::

    Before: setup 1.7 ps at SS, hold 4.3 ps at FF
    Before, clk sinks at slow (ps): u_tile0 268.4, u_tile1 268.5, u_tile2 245.9, u_tile3 245.8, u_tile4 238.0, u_tile5 238.1, u_tile6 225.3, u_tile7 225.2, spine 237.7; spread 43.3
    Before, clk sinks at fast (ps): u_tile0 178.7, u_tile1 178.7, u_tile2 158.5, u_tile3 158.4, u_tile4 153.4, u_tile5 153.5, u_tile6 141.9, u_tile7 141.8, spine 158.2; spread 36.9
    clk_trunk_pair1 to SLVT: deviation at SS and FF 27.5 to 22.7 ps
    clk_trunk_west to SLVT: deviation at SS and FF 22.7 to 18.2 ps
    clk_trunk_west_half to SLVT: deviation at SS and FF 18.2 to 16.3 ps
    clk_trunk_pair2 to SLVT: deviation at SS and FF 16.3 to 15.6 ps
    After, clk sinks at slow (ps): u_tile0 240.8, u_tile1 240.8, u_tile2 227.9, u_tile3 227.8, u_tile4 229.8, u_tile5 229.9, u_tile6 225.3, u_tile7 225.2, spine 219.8; spread 21.0
    After, clk sinks at fast (ps): u_tile0 168.1, u_tile1 168.2, u_tile2 152.0, u_tile3 151.9, u_tile4 150.3, u_tile5 150.4, u_tile6 141.9, u_tile7 141.8, spine 151.5; spread 26.4
    axi_clk: registers at 484.1 ps slow, 303.0 ps fast, tiles' registers at 478.4 and 308.3
    After 14 swaps: setup 3.0 ps at SS, hold 9.2 ps at FF

The ECO only speeds buffers up, so it stops once the remaining swaps on the
inner west pair's path would also move the spine, which is then the earliest
sink. The pair stays 15.6 ps after the outer east pair at SS and 26.4 ps at FF,
which is what sets the top's skew of 93.4 ps at SS (r17: 88.6 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r17
     - r18
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (``levels``)
     - SIGNOFF PASS (28 checks passed)
   * - setup at SS
     - +6.4 ps
     - +5.9 ps
     - +6.2 ps (``u_tile4`` lane operand output to ``lane_op_data_b[1698]``)
   * - hold at FF
     - +10.4 ps
     - +9.1 ps
     - +10.3 ps (spine scan input of the return settings)
   * - static drop, VDD / VSS
     - 1.72% / 1.86%
     - 1.69% / 1.83%
     - 1.68% / 1.82% (limit 2.0%)
   * - die
     - 750.06 x 118.53 um
     - 750.06 x 119.07 um
     - 750.06 x 119.07 um (89,309.6 um2, goal 89,400)
   * - utilization outside the tiles
     - 18.64%
     - 18.36%
     - 18.18%
   * - SLVT share
     - 0.4%
     - 0.6%
     - 0.7% (220 of 32,533 cells)
   * - ``clk`` insertion and skew at SS
     - 419.8 to 541.6 ps, 95.2 ps
     - 421.2 to 536.4 ps, 88.6 ps
     - 421.2 to 540.6 ps, 93.4 ps (limit 100 ps)
   * - ``clk`` skew at FF
     - 65.9 ps
     - 68.9 ps
     - 84.8 ps
   * - ``axi_clk`` at SS
     - 481.8 to 545.1 ps, 1.7 ps
     - 449.2 to 508.2 ps, 1.9 ps
     - 454.5 to 514.4 ps, 1.9 ps
   * - sign-off's mean arrival on ``clk``, SS / FF
     - 481.6 / 309.0 ps
     - 469.7 / 302.6 ps
     - 467.3 / 306.7 ps
   * - power (power virus, TT)
     - 256.60 mW
     - 257.66 mW
     - 255.86 mW
   * - scan chains traced and flushed
     - 72
     - 72 (836 cycles)
     - tile 8 of 580, top 72 (836 cycles)
   * - sum of the levels' drops (``make ir-map``, limit 2.5%)
     - 2.236%
     - 2.214% (VDD, ``u_tile7``)
     - 2.106% (VSS, ``u_tile1``)
   * - flat timing (``make flat-timing``)
     - setup +17.2 ps SS, hold -0.9 ps FF (failed)
     - setup +14.0 ps SS, hold +5.6 ps FF
     - setup +15.4 ps SS, hold +3.9 ps FF (passed)
   * - flat IR at 1.0 times power (``make ir-flat``, limit 2.5%)
     - VSS 2.043%, VDD 1.951%
     - VSS 1.991%, VDD 1.877%
     - VSS 1.986% (``u_tile1``), VDD 1.693% (``u_tile2``)
   * - flat IR at 1.2 times power (``make ir-virus``, limit 3%)
     - VSS 2.452%, VDD 2.341% (r15)
     - VSS 2.389%, VDD 2.252%
     - VSS 2.383% (``u_tile1``), VDD 2.032% (``u_tile2``), 307.03 mW
   * - hand-off views (``make views``)
     - -
     - 50 views, manifest PASSED
     - 50 views, manifest PASSED

Against r13 the top keeps 0.2 ps less setup and 0.1 ps less hold. The worst
setup path is again a lane operand output of a tile after the spine, and the
worst hold path a spine scan shift path that no tile change touches; both
come from the new placement. The tile gained 0.55 ps of setup and 3.41 ps of
hold against r09, and both drops are lower than in r09 and r13.

Flat timing passed with hold +3.9 ps at FF on a register-file data input into
``u_tile0``, one of the inner west pair, whose registers are clocked 15 ps
after the mean at FF. Inside each tile, flat hold equals the tile's own
(+6.1 ps at FF).

The VDD drop per instance fell with the tile's own drop (flat at 1.2 times
power, worst VDD 2.252% in r17, 2.032% now). The worst VSS spots lie in the
tiles' top rows under clock leaf buffers and issue flops, 45 to 53 um from the
nearest VSS bump, as in r15 and r17.

Not run or left open
--------------------

- The nine-cycle forward bound stays open in ``signoff/pending``
  (``forward_latency``, best 0.7227 groups per cycle at 7 cycles, r14).
- The trunk ECO speeds buffers only; the inner west pair stays 15.6 ps late
  at SS, and the top's skew is 93.4 ps against 100 ps.
- The steady-window power of the power virus was not measured (at most 1.092
  times the whole-run figure).
