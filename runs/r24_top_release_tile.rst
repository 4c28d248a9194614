r24: top on release 1.1's tile
==============================

Release run r23 signed off the tile and stopped in the top's tree step at
the resizer's buffer limit. Run r24 built the top on r23's tile (its views
and GDS from the release clone's build) with the flow of commit fb4f5f9,
which raises that limit to 40% of the top's instances, in a build folder of
its own (``make -C flow/top top-eco``, six threads, from 02:28 UTC, beside a
CI run). It is a development run, not a release run.

Tree and global route
---------------------

::

    [INFO FLW-0987] Tile registers at 514.1 ps slow, 316.8 ps fast
    [INFO FLW-0969] Spine registers aimed at 480.6 ps slow, 290.5 ps fast for the routed trunk
    [INFO FLW-0989] clk_spine_out: 10 delay buffers, registers at 475.7 ps slow, 280.6 ps fast
    [INFO FLW-0989] axi_clk: 19 delay buffers, registers at 488.4 ps slow, 294.4 ps fast

The hold repair after the tree found 6,710 endpoints, as in r23, and
inserted 11,013 hold buffers (r22 on r21's tile: 6,727), with 31 more at
global route. The trunk report at global route put the eight tile pins
within 1.9 ps and the spine 13 ps after them at SS (spread 13.9 ps at SS,
14.1 ps at FF), against 20.1 and 17.9 ps in r22, whose routed spread was
3.8 and 2.8 ps.

Routed and extracted, before the ECO
------------------------------------

Detailed routing ended with no violation. The trunk report on the routed
database kept before the ECO (``make -C flow/top top-trunk-report
TRUNK_STAGE=6_1_fill_routed TRUNK_SPEF=.../6_final_routed.spef``)::

    PASSED
    clk sinks at slow (ps): u_tile0 197.3, u_tile1 197.6, u_tile2 197.7, u_tile3 197.6, u_tile4 203.6, u_tile5 203.5, u_tile6 202.3, u_tile7 202.2, spine 196.4; spread 7.2
    clk sinks at fast (ps): u_tile0 118.7, u_tile1 119.0, u_tile2 119.1, u_tile3 119.0, u_tile4 124.4, u_tile5 124.3, u_tile6 123.2, u_tile7 123.1, spine 115.9; spread 8.4

The nine sinks are within the 10 ps target at both corners. The east side's
four pins are 4.5 to 6.3 ps after the west side's at SS, because the east
half net again left 20.5 um of its M6 for M4 in detailed routing (74.2 um of
M6 against 95.2 um on the west half net), as in r20. The spine is the
earliest sink, 0.9 ps before the earliest tile pin at SS and 2.8 ps at FF,
since its delays ended 4.9 and 9.9 ps before their aim (r23's tree step is
the same).

.. list-table::
   :header-rows: 1

   * - figure
     - r18 (release 1.0), before its ECO
     - r22 (r21's tile)
     - r24 (release 1.1's tile)
   * - eight tile pins apart, SS / FF
     - 43.3 / 36.9 ps
     - 3.2 / 2.6 ps
     - 6.3 / 5.7 ps
   * - nine sinks apart, SS / FF (target 10 ps)
     - 43.3 / 36.9 ps
     - 3.8 / 2.8 ps
     - 7.2 / 8.4 ps
   * - hold buffers after the tree
     - -
     - 6,727
     - 11,013

ECO
---

The trunk ECO began from setup +27.2 ps at SS and hold +3.3 ps at FF (the
flow's constraints, with 34 ps of hold uncertainty on the tile pins).

``make -C flow/top top-clock-report`` on the same database before the ECO
(``CLOCK_STAGE=6_1_fill_routed``, its SPEF linked under that name)::

    6_1_fill_routed, clk, 2840 clock pins, extracted
    slow: insertion 417.5 to 496.1 ps, skew 54.2 ps, earliest u_ctrl/u_return.read_mask[22]$_DFFE_PP_/CLK, latest u_tile4/clk (max tile register)
    typical: insertion 308.7 to 369.1 ps, skew 42.1 ps
    fast: insertion 247.0 to 298.3 ps, skew 36.4 ps

The top's ``clk`` skew at SS is 54.2 ps against the release's 75 ps and
r18's 93.4 ps, and its insertion 417.5 to 496.1 ps against 590 ps. Most of
it is the tile's own spread (36.0 ps in r23) and the east side's 6 ps.

The ECO's first swap put the east half buffer on SLVT, which brought the
east side back (``clk_trunk_east_half to SLVT: deviation at SS and FF 5.7 to
2.6 ps``). The ECO had not ended when this record was written, so its final
figures, ``axi_clk``'s and the top's skew after it are not given.

Not run
-------

- Sign-off, flat timing, the scan flush, the IR checks, the block's power
  and the views were not run on this top; it is not a release run.
- The east half net's detour onto M4 is not held off by the flow (the
  router takes it in detailed routing although global routing kept the net
  on M6).
