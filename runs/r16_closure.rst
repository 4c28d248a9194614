r16: the 383-row tile and the trunk ECO
=======================================

Run r16 was the first closure run of both levels, in a clone with an empty
build folder. The tile's stages ran at commit 5ce9458 (one more pair of rows,
383 in all) and ``make signoff`` at commit 34ffba7, which redid the tile's
hold ECO with a 6 ps margin and built the top with the spine's tap on the west
side's net and the new trunk ECO. The locked limits of that clone still lacked
the outline goals, so the tile's ``goals`` check read N/A. Flow threads were
pinned at eight (tile) and six (top), sign-off ran with ``-j8``.

Tile
----

The row pair brought the utilization under the limit, and the tile's own clock
spread came out narrower than in r09, but sign-off failed on the VDD drop.

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r16
   * - die (um)
     - 78.192 x 105.03
     - 78.192 x 105.57 (8,254.7 um2, goal 8,260)
   * - utilization, taps counted
     - 52.02%
     - 51.69%
   * - setup at SS (sign-off)
     - +6.35 ps
     - +5.39 ps
   * - hold at FF (sign-off)
     - +2.70 ps
     - +0.89 ps
   * - clk insertion at SS, skew
     - 229.9 to 331.0 ps, 62.9 ps
     - 236.1 to 326.0 ps, 49.6 ps
   * - static drop, VDD
     - 0.486%
     - 0.550% (limit 0.5%)

The drop sat at (76.68, 102.87), 3.5 um above the last VDD strap on M6. The
tile's M6 pairs started 0.37 um above the core's south edge at a 5.4 um pitch,
so the taller core kept the twentieth pair outside it and left 5.2 um of rows
above the last VDD strap. Commit c704af6 centres the pairs in the core's
height: twenty then fit, and the rows along both edges lie within 0.5 um of a
strap of each rail (34 VDD straps on M6 against 33, release clone).

The hold ECO with a 6 ps margin swapped 27 clock leaf buffers, against 14 at
3 ps, and left hold at FF where it was (+0.1 ps in the flow against +0.2 ps).
The 13 further swaps did not move the worst hold endpoint, so the
tile keeps less hold margin than r09. Setup is 0.96 ps under r09, from the new
placement. Both are listed in the release record.

Top
---

The trial of the tap (``make -C flow top-cts`` on the r09 views) decided its
place before this run:

.. list-table::
   :header-rows: 1

   * - spine tap on
     - delay buffers
     - spine registers, SS / FF (ps)
     - tile registers, SS / FF (ps)
   * - innermost west pair's net (r13)
     - 1
     - 504.1 / 318.6
     - 498.5 / 316.2
   * - root's net
     - 12
     - 521.1 / 308.4
     - 499.1 / 316.6
   * - west side's net (r16)
     - 3
     - 504.2 / 320.8
     - 503.4 / 319.9

On the routed top the trunk ECO (``flow/top/eco_trunk.tcl``) read the tile pins
and the spine as nine sinks and swapped four trunk buffers and the axi_clk
delay buffers to SLVT::

    Before, clk sinks at slow (ps): u_tile0 261.0, u_tile1 261.1, u_tile2 239.4, u_tile3 239.2, u_tile4 242.5, u_tile5 242.6, u_tile6 230.2, u_tile7 232.8, spine 241.0; spread 31.0
    clk_trunk_pair1 to SLVT: spreads at SS and FF 56.7 to 43.2 ps
    clk_trunk_west to SLVT: spreads at SS and FF 43.2 to 31.7 ps
    clk_trunk_pair2 to SLVT: spreads at SS and FF 31.7 to 30.6 ps
    clk_trunk_west_half to SLVT: spreads at SS and FF 30.6 to 28.1 ps
    After, clk sinks at slow (ps): u_tile0 234.5, u_tile1 234.6, u_tile2 222.4, u_tile3 222.2, u_tile4 234.3, u_tile5 234.4, u_tile6 230.2, u_tile7 232.8, spine 224.1; spread 12.4
    After, clk sinks at fast (ps): u_tile0 160.5, u_tile1 160.6, u_tile2 145.1, u_tile3 144.9, u_tile4 153.1, u_tile5 153.2, u_tile6 144.9, u_tile7 147.4, spine 150.7; spread 15.7

The inner west pair came out 22 ps after the outer one at SS before the ECO,
more than in r13 (13 ps), with no load of the tap on its net: the difference
lies in the routed wire of that branch. The ECO stops where every remaining
swap on the latest sink's path widens the spread, because the same buffers
also move the spine.

Sign-off of the top passed every check but ``levels``, which failed because
the tile's record read FAIL:

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r16
   * - setup at SS
     - +6.4 ps
     - +13.7 ps (``u_tile1`` lane operand outputs)
   * - hold at FF
     - +10.4 ps
     - +10.2 ps (spine scan inputs)
   * - static drop, VDD / VSS
     - 1.72% / 1.86%
     - 1.71% / 1.83% at 257.4 mW
   * - die
     - 750.06 x 118.53 um
     - 750.06 x 119.07 um (89,310 um2, goal 89,400, passed)
   * - utilization outside the tiles
     - 18.64%
     - 18.40%
   * - drc run time
     - -
     - 2,098 s

The project's clock report (``make -C flow top-clock-report``, through the
tile views) and flat timing (``make flat-timing``, scripts of commit 34ffba7)
on r16:

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r16
   * - ``clk`` insertion and skew at SS
     - 419.8 to 541.6 ps, 95.2 ps
     - 422.3 to 520.2 ps, 72.5 ps
   * - ``clk`` skew at FF
     - 65.9 ps
     - 56.7 ps
   * - ``axi_clk`` at SS
     - 481.8 to 545.1 ps, 1.7 ps
     - 444.1 to 504.7 ps, 4.0 ps
   * - flat setup at SS
     - +17.2 ps
     - +16.0 ps (``lane_op_take`` into the spine)
   * - flat hold at FF
     - -0.9 ps, 4 lane result inputs into ``u_tile0``
     - -1.0 ps, 1 lane result input into ``u_tile5``

The even trunk moved the flat hold miss from ``u_tile0`` to ``u_tile5`` but
did not close it: flat timing reads hold into the tiles about 11 ps worse
than sign-off on the tile views, which the flow's extra 12 ps of hold
uncertainty into the tiles was set to cover, and the lane result inputs are
the paths with the least of it left.
