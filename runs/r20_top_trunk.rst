r20: top clock trunk on M6 under its own rule
=============================================

In release 1.0 (run r18) the trunk to the eight tile pins and the spine's tap
ran about 750 um on M2 to M4 at 2 to 3.7 kOhm a net, was balanced on placement
estimates, and needed 14 SLVT swaps after routing. Its nine sinks still ended
21.0 ps apart at SS and 26.4 ps at FF, and the top's ``clk`` skew at SS was
93.4 ps against 100 ps. The cause was the wire: the router put mirrored nets
on different layers and lengths, and at those resistances a few micrometres
moved a pin by picoseconds.

Run r20 rebuilt the top at commit 21ddec1 (flow) in a build folder of its
own, from synthesis to detailed routing, on the tile views described below:

- ``make -C flow/top top-cts`` and then ``top-global-route`` with
  ``SKIP_INCREMENTAL_REPAIR=1``, both with ``TOP_BUILD`` and ``TILE_VIEWS``
  pointing at the run's folders, six threads;
- the flow's own ``route`` target on five threads, so that the trunk report
  could run beside it on one;
- ``flow/top/trunk_report.tcl`` on ``5_1_grt`` through the flow's ``run``
  target, as ``make -C flow/top top-trunk-report TRUNK_STAGE=5_1_grt`` runs
  it.

What was built
--------------

- The trunk nets get a non-default rule ``clk_trunk``: M6 and M7 at 0.160 um
  wide (five times the minimum, the next width in the kit's table, since the
  deck rejects even multiples) and 0.096 um apart, M5 at 0.048 um apart.
  Global routing holds the five nets that drive buffers to the clock layer
  range M5 to M7 (``pre_global_route.tcl``).
- The four pair nets, whose loads are the tiles' clock pins, are leaf nets to
  the global router, which routed them with the signals on M2 and M3. A
  first attempt, which disconnected and connected a pin of each and routed
  them again with the signal range narrowed, changed nothing, because a net
  keeps the range it had when routing began. ``post_global_route.tcl`` now
  makes each pair net again with its rule and pins and routes it alone on M5
  to M7.
- The spine's tap abuts the root, where it loads both sides alike. On the
  west side buffer's net (r18 had it there, beside ``u_tile0``'s pin; the
  trial put it beside the side buffer) it was 21.0 ps late at SS and 26.1 ps
  at FF on placement estimates with no delay at all, so no delay buffer could
  meet it. At the root it is early and is delayed by eight BUFx12.
- The buffers stand in the lowest strip row where none covers a tap cell
  (y 113.670 um), so none is moved off its place.
- ``make -C flow/top top-trunk-report`` gives the nine sinks at SS and FF
  against a limit (10 ps) and the trunk's wires by layer, from a stage's SPEF
  or its global routes. The trunk ECO now logs every swap, ``axi_clk``'s
  included.

Tile views
----------

The placed tile's views give its ``clk`` pin 356 fF, the unbuffered clock
net of 4,640 flops. On those the pair buffers drove 712 fF each and the tile
pins saw about 780 ps at SS, so that run was stopped at the tree. Run r20
took its views instead from the tile database after the tree
(``make -C flow tile-views VIEW_STAGE=4_cts``, the shared tile build's
``4_cts.odb`` of the same day): ``clk`` is 1.65 fF at SS, and the tile's clock
tree paths are 156.7 to 224.1 ps at SS and 92.3 to 130.4 ps at FF, on
placement estimates. Every spine figure below rests on that insertion
(190.4 ps at SS, 111.3 ps at FF), which the routed tile will change.

Trials at the tree
------------------

Placement estimates, clock wires as M5, spine sink less the tile's insertion,
positive when late:

.. list-table::
   :header-rows: 1

   * - spine tap on
     - delay buffers
     - tile pins at SS / FF
     - spine against the farthest tile pin, SS / FF
   * - the west side buffer's net
     - 0
     - 240.3 to 242.5 / 151.3 to 153.0 ps
     - +21.0 / +26.1 ps
   * - the west half buffer's net
     - 0
     - 240.3 to 242.6 / 151.3 to 153.1 ps
     - -75.6 / -40.6 ps
   * - the root's net
     - 0
     - 241.0 to 242.5 / 151.8 to 153.0 ps
     - -103.6 / -57.4 ps
   * - the root's net
     - 8 (r20)
     - registers 432.2 / 263.7 ps
     - -4.6 / -11.6 ps (registers)

With the tap on the side buffer's net, global routing also ended with 9
overflows on M6, in 143 gcells between x 175 and 275 um, where the tap's long
net to the spine ran beside three trunk nets. With the tap at the root it
ended with none.

Global route
------------

The trunk report at global route (``reports/trunk_5_1_grt.txt``)::

    FAILED: the nine sinks 45.5 ps apart at slow, limit 10; the nine sinks 35.3 ps apart at fast, limit 10
    clk sinks at slow (ps): u_tile0 205.4, u_tile1 205.4, u_tile2 205.4, u_tile3 205.4, u_tile4 205.5, u_tile5 205.4, u_tile6 205.6, u_tile7 205.5, spine 250.9; spread 45.5
    clk sinks at fast (ps): u_tile0 115.1, u_tile1 115.1, u_tile2 115.1, u_tile3 115.1, u_tile4 115.3, u_tile5 115.2, u_tile6 115.4, u_tile7 115.3, spine 150.3; spread 35.3

.. list-table::
   :header-rows: 1

   * - net
     - global route (um)
   * - ``clk_trunk_out`` (root, both halves and the tap)
     - M6 192.66
   * - ``clk_trunk_west_half_out``, ``clk_trunk_east_half_out``
     - M5 3.42, M6 96.33; M6 95.19
   * - ``clk_trunk_west_out``, ``clk_trunk_east_out``
     - M6 165.30; M6 165.30
   * - ``clk_trunk_pair0_out`` to ``pair3_out``
     - M5 5.70 to 6.27, M6 83.22 each

Every trunk net runs on M6 with M5 only for its drops, and mirrored nets have
the same length to 1.1 um. The eight tile pins are within 0.2 ps of each
other at SS and 0.3 ps at FF. The spine is 45 ps late at SS and 35 ps at FF:
its delays were set on placement estimates, which take the trunk as narrow M5
(19.3 ohm/um), while global routing's estimate takes it as M6 (11.9 ohm/um),
so the tile pins came 37 ps earlier at SS than the estimate said, and the
spine's own tree 14 ps later. Both estimates leave out the rule's width, which
cuts M6 to about 2.4 ohm/um, so extraction should bring the tile pins earlier
still. The spine's delays have to be set on the trunk as routed: either a
second balance on global routes, or a placement estimate of the trunk on M6
at the rule's width.

Detailed route
--------------

The detailed route (five threads, 55 minutes) ended with no violation after
seven passes (5,591, 636, 399 and 8 left after the first four). The flow's
final report then extracted ``6_final.spef`` and stopped at its drop analysis
(PSM-0069), because the ten trunk buffers stood in R0 in a flipped row, with
their supply pins on the wrong rails (PSM-0039 for each). Commit cdaad38 gives
them the row's orientation. The buffers' pins are the same under MX, so the
routed trunk's wires and the figures below stand, but this database cannot go
to sign-off.

The trunk report on ``6_final`` (``reports/trunk_6_final.txt``)::

    FAILED: the nine sinks 36.7 ps apart at slow, limit 10; the nine sinks 22.5 ps apart at fast, limit 10
    clk sinks at slow (ps): u_tile0 186.8, u_tile1 187.0, u_tile2 186.8, u_tile3 186.7, u_tile4 192.9, u_tile5 192.8, u_tile6 191.5, u_tile7 191.5, spine 223.4; spread 36.7
    clk sinks at fast (ps): u_tile0 112.5, u_tile1 112.6, u_tile2 112.4, u_tile3 112.4, u_tile4 118.0, u_tile5 117.9, u_tile6 116.8, u_tile7 116.8, spine 134.9; spread 22.5

.. list-table::
   :header-rows: 1

   * - net
     - routed wire by layer (um)
   * - ``clk_trunk_out``
     - M6 190.42, M2 to M5 0.75
   * - ``clk_trunk_west_half_out``
     - M6 95.23, M5 1.18, M2 to M4 0.88
   * - ``clk_trunk_east_half_out``
     - M6 70.46, M4 24.14, M5 1.75, M7 0.64, M2 and M3 0.15
   * - ``clk_trunk_west_out``
     - M6 163.63, M2 to M5 0.96
   * - ``clk_trunk_east_out``
     - M6 161.38, M4 3.04, M5 0.78, M2 and M3 0.11
   * - ``clk_trunk_pair0_out`` to ``pair3_out``
     - M6 81.74 to 82.03, M5 2.93 to 3.27, M2 to M4 0.89 to 1.06

The router kept every trunk net on M6 but one: the east half net has 24.1 um
on M4 in place of M6, where global routing had all of it on M6. The M4 lies
in short pieces (0.1 to 4 um, y 113.48 to 113.72 um) between x 482 and
565 um, where the net runs beside the east side net and the pair net of
``u_tile4`` and ``u_tile5``. The west half net's mirror image of that stretch
stayed on M6. The east side's four
pins are the later ones, by 4.5 to 6.2 ps at SS and 4.2 to 5.6 ps at FF, so
the eight tile pins are 6.2 ps apart at SS and 5.6 ps at FF against 0.2 and
0.3 ps at global route. Within each side the pins are within 1.4 ps. The
spine stays late as at global route, by 30.5 to 36.7 ps at SS and 16.9 to
22.5 ps at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - r18, routed, before its ECO
     - r20, global route
     - r20, routed and extracted, before any ECO
   * - eight tile pins apart, SS / FF
     - 43.3 / 36.9 ps
     - 0.2 / 0.3 ps
     - 6.2 / 5.6 ps
   * - nine sinks apart, SS / FF
     - 43.3 / 36.9 ps
     - 45.5 / 35.3 ps
     - 36.7 / 22.5 ps
   * - setup at SS, hold at FF (the ECO's own figures)
     - +1.7 / +4.3 ps
     - not measured
     - -50.5 / -22.0 ps

The slack of r20 rests on the tree-stage tile views and on a global route
without the flow's repair, so it says nothing about the trunk. r18's figures
are its ECO log's, on the final tile views.

Not run or not met
------------------

- The nine sinks miss the 10 ps target on the routed, extracted top before
  any ECO (36.7 ps at SS, 22.5 ps at FF). The tile pins alone are within it
  (6.2 and 5.6 ps); the spine is late because its delays were set on
  placement estimates, and the east half net's 24 um of M4 puts the east side
  5 ps behind the west. Both are the next fixes: the spine's delays set again
  on the routed trunk's estimate, and the trunk's nets held to M5 to M7 in
  detailed routing as well.
- The trunk ECO was started on this database and stopped, with the session,
  after three swaps on the spine's path (``clk_spine_tap``, the last of its
  eight delay buffers and ``clk_spine_out_delay0`` to SLVT, deviation at SS
  and FF 17.7 to 13.4 ps). It gave no final figure.
- The orientation fix (commit cdaad38) was not run through the flow.
- The flow's repair at global route was skipped. With the tree-stage views it
  found 2,302 hold misses on ``ret_data`` outputs and mended about 50 a
  minute, which would have taken most of an hour; those misses follow from
  the views' insertion, not from the trunk.
- Setup and hold against r18, the top's insertion and skew against 590 ps and
  75 ps, utilization, IR drop and sign-off need the routed tile's views and a
  database with the trunk's orientation fixed, and were not run. After the
  tree, on the views above, the flow's repair left setup at -16.9 ps
  (``u_tile3/bcast_in[385]``) and hold at +12.0 ps; the routed database reads
  -50.5 ps and -22.0 ps without the repair at global route.
- No GDS was written, since the placed tile has none.
- The trunk report's bad-input target (``make -C flow/top
  top-trunk-bad-input TRUNK_STAGE=5_1_grt``) failed the report as it should,
  on a limit of 0 ps and on a stage with no database.
