r22: development top with the spine's corrected target
======================================================

Run r20 left the spine 30 to 37 ps late against the tile pins on the routed,
extracted top, because its delays were set on placement estimates that take
the trunk as narrow M5. Commit 87c8e64 moves the spine's target earlier by
the estimate's error that r20 measured (38.5 ps at SS, 31.3 ps at FF). Run
r22 checked that correction on a full top build before the release run.

The top was built in ``build/flow/vcn`` with the flow at commit 87c8e64
(``make -C flow top-eco``, six threads, 1 h 43 min of flow time beside other
runs), on views of run r21's routed tile after its hold ECO (``make -C flow
tile-views``). Its constraints still had the flow-only hold uncertainty of
20 ps on the tiles' clock pins, and ``axi_clk`` still aimed at the tiles'
registers.

Tree and global route
---------------------

::

    [INFO FLW-0987] Tile registers at 515.4 ps slow, 317.4 ps fast
    [INFO FLW-0969] Spine registers aimed at 476.9 ps slow, 286.1 ps fast for the routed trunk
    [INFO FLW-0989] clk_spine_out: 10 delay buffers, registers at 481.3 ps slow, 283.2 ps fast
    [INFO FLW-0989] axi_clk: 20 delay buffers, registers at 511.3 ps slow, 308.3 ps fast

With the routed tile's views the spine needs ten delay buffers, against
eight on r20's views from after the tile's tree. The trunk report at global
route put the spine 20.0 ps (SS) and 17.8 ps (FF) after the tile pins, which
were within 0.2 ps of each other.

Routed and extracted, before the ECO
------------------------------------

Detailed routing ended with no violation (51 minutes). The final report ran
its drop analysis to the end: the trunk buffers now take their row's
orientation (commit cdaad38), and the PSM-0069 stop of r20 is gone. The
trunk report on the routed database kept before the ECO
(``make -C flow/top top-trunk-report TRUNK_STAGE=6_1_fill_routed
TRUNK_SPEF=.../6_final_routed.spef``)::

    PASSED
    clk sinks at slow (ps): u_tile0 200.2, u_tile1 200.6, u_tile2 198.8, u_tile3 198.7, u_tile4 199.4, u_tile5 199.4, u_tile6 197.5, u_tile7 197.4, spine 201.3; spread 3.8
    clk sinks at fast (ps): u_tile0 121.0, u_tile1 121.3, u_tile2 119.7, u_tile3 119.6, u_tile4 120.5, u_tile5 120.5, u_tile6 118.8, u_tile7 118.7, spine 118.5; spread 2.8

Every trunk net stayed on M6 apart from its drops (at most 3.3 um of M4 on
the root's net, 0.48 um on the east half net, which had 24 um of M4 in r20).

.. list-table::
   :header-rows: 1

   * - figure
     - r18, routed, before its ECO
     - r20, routed, before any ECO
     - r22, routed, before any ECO
   * - eight tile pins apart, SS / FF
     - 43.3 / 36.9 ps
     - 6.2 / 5.6 ps
     - 3.2 / 2.6 ps
   * - nine sinks apart, SS / FF (limit 10 ps)
     - 43.3 / 36.9 ps
     - 36.7 / 22.5 ps
     - 3.8 / 2.8 ps
   * - spine against the tiles' mean pin, SS / FF
     - -
     - +33.9 / +19.7 ps
     - +2.3 / -1.5 ps

ECO and clock report
--------------------

The trunk ECO read setup +24.7 ps at SS and hold +0.8 ps at FF (flow
constraints) and made no trunk swap, since the nine sinks were already
within its aim. ``axi_clk``'s registers were 45.3 ps after the tiles' mean
at SS, so it swapped all twenty of ``axi_clk``'s delay buffers to SLVT
and ended with them at 454.4 ps (SS) and 296.2 ps (FF) against the tiles'
registers at 456.2 and 273.1 ps, and with hold +10.0 ps at FF. That
is what review row R19 predicted, and commit 6facae8 aims ``axi_clk`` at the
spine's target.

``make -C flow/top top-clock-report`` on the final database::

    6_final, clk, 2840 clock pins, extracted
    slow: insertion 410.1 to 502.5 ps, skew 69.0 ps
    fast: insertion 245.9 to 300.5 ps, skew 40.6 ps
    6_final, axi_clk, 58 clock pins, extracted
    slow: insertion 426.6 to 482.5 ps, skew 1.6 ps

The top's ``clk`` skew at SS is 69.0 ps against r18's 93.4 ps and the
release's 75 ps. It is almost all the routed r21 tile's own spread (58.9 ps),
which the stage gate delays of commit 87c8e64 reduce in the release run.

Not run
-------

- Sign-off, flat timing, IR and power were not run on this top; the release
  run (r23) rebuilds both levels.
- Commit 6facae8 aims the spine 5 ps later than this run did (review row
  R18), so the release run's spine should sit about 5 ps later against the
  tile pins than here.
