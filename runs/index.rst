Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, in ps. Areas are
standard-cell area in um2. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - r01
     - b2fe297
     - vcn_tile
     - synthesis at depths 4, 5, 6
     - -
     - -
     - -
     - -
     - -
     - 2,994 / 3,285 / 3,365
     - r01_depth.rst
   * - r02
     - 6f5f5c5
     - vcn
     - detailed placement on a temporary tile abstract
     - -80.9
     - -241.8
     - -11.1
     - -
     - -
     - 2,573 (spine)
     - r02_top_first.rst
   * - r03
     - d2de40d
     - vcn_tile
     - detailed placement
     - +6.8
     - 0
     - +7.5 (FF +0.2)
     - -
     - -
     - 3,484
     - r03_tile_place.rst
   * - r04
     - d2de40d
     - vcn
     - detailed placement on the placed tile's views
     - +65.5
     - 0
     - -10.0 (FF -9.0)
     - -
     - -
     - 2,576 (spine)
     - r04_top_place.rst
   * - r05
     - 88167a1
     - vcn_tile
     - clock tree and global route
     - +1.4
     - 0
     - +22.8 (FF +8.0)
     - 0
     - -
     - 3,919
     - r05_tile_grt.rst
   * - r06
     - 228ac2d
     - vcn_tile
     - detailed route and final (own build folder)
     - -3.4 (corrected report, see r07)
     - -5.9
     - +17.8 (FF +1.3)
     - 0
     - 0
     - 3,956
     - r06_tile_route.rst
   * - r07
     - 71d746e
     - vcn_tile
     - final, then whole sign-off
     - -11.5
     - -125.5
     - +21.3 (FF +3.8)
     - 0
     - 0
     - 4,028
     - r07_tile_signoff.rst
   * - r09
     - fee19f5
     - vcn_tile
     - final, hold ECO, whole sign-off: SIGNOFF PASS
     - +6.35
     - 0
     - +25.1 (FF +2.70)
     - 0
     - 0
     - 4,068
     - r09_tile_final.rst
   * - r10d
     - 1974141
     - vcn
     - development top on the r06 tile's views: detailed route, final report stopped (PSM-0069, trunk without rails)
     - -
     - -
     - -
     - 0
     - 0
     - -
     - r10_top_route.rst
   * - r10
     - 2d3c3b0
     - vcn
     - detailed route, GDS, whole sign-off: SIGNOFF FAIL
     - +33.5 (flat)
     - 0
     - -99.8 (FF -69.8)
     - 0
     - 0
     - 2,741 (top cells)
     - r10_top_route.rst
   * - r11
     - e2658ef
     - vcn
     - detailed route, GDS, sign-off without drc: 8 more checks pass
     - +28.6
     - 0
     - -121.6 (shift removal)
     - 0
     - -
     - 2,650 (top cells)
     - r13_top_signoff.rst
   * - r12
     - cce08fd
     - vcn
     - port buffers; detailed route, GDS, sign-off in parts
     - -3.2
     - -4.8
     - -0.9 (FF)
     - 0
     - 0
     - 3,626 (top cells)
     - r13_top_signoff.rst
   * - r13
     - 04b0242
     - vcn
     - die of whole bump cells; whole sign-off: SIGNOFF PASS
     - +6.4
     - 0
     - +21.1 (FF +10.4)
     - 0
     - 0
     - 3,881 (top cells)
     - r13_top_signoff.rst
   * - r14
     - f7d7920
     - model
     - slots reserved at acceptance, three attempts: 7 cycles, at best 0.7227 groups per cycle
     - -
     - -
     - -
     - -
     - -
     - -
     - r14_forward_latency.rst
   * - r15
     - c502d83
     - vcn
     - power-virus IR map per tile instance at 1.2 times power, on r13 and r09
     - -
     - -
     - -
     - -
     - -
     - -
     - r15_ir_virus.rst
   * - r16
     - 34ffba7
     - vcn_tile, vcn
     - 383-row tile and trunk ECO; tile sign-off failed ir (0.550%), top passed all else
     - +5.4 / +13.7
     - 0
     - +0.9 / +10.2 (FF)
     - 0
     - 0
     - 4,025 / 3,840
     - r16_closure.rst
   * - r17
     - b9525ff, ccdea7a
     - vcn_tile, vcn
     - tile SIGNOFF OPEN (ir), top SIGNOFF OPEN (levels, from the tile); not a release
     - +5.2 / +5.9
     - 0
     - +6.2 / +9.1 (FF)
     - 0
     - 0
     - 4,045 / 3,831
     - r17_release.rst
   * - r18
     - 23cbdae, b87ea00
     - vcn_tile, vcn
     - clean make signoff in one piece: SIGNOFF PASS at both levels, every project check passed; the run of release 1.0
     - +6.9 / +6.2
     - 0
     - +6.1 / +10.3 (FF)
     - 0
     - 0
     - 4,016 / 3,793
     - r18_clean_signoff.rst
   * - r19
     - de70f6c
     - model
     - reference model only: credits for the offered mask, returned on the lane transfer
     - -
     - -
     - -
     - -
     - -
     - -
     - r19_forward_mask_credits.rst
   * - r20
     - 21ddec1
     - vcn
     - clock trunk on M6 under its own rule, detailed route on the tree-stage tile views; final report stopped (PSM-0069)
     - -50.5 (no repair at global route)
     - -
     - -22.0 (FF)
     - 0
     - 0 (router)
     - -
     - r20_top_trunk.rst
   * - r21
     - f3a4787
     - vcn_tile
     - clock tree rebuilt for its loads, detailed route and final report
     - +6.2
     - 0
     - -
     - 0
     - 0 (router)
     - -
     - r21_tile_clock_tree.rst
   * - r22
     - 87c8e64
     - vcn
     - development top on r21's routed tile views: trunk nine sinks 3.8 ps (SS) and 2.8 ps (FF) apart before any ECO
     - +24.7 (flow)
     - -
     - +10.0 (FF, flow, after the ECO)
     - 0
     - 0 (router)
     - -
     - r22_top_trunk_routed.rst
   * - r23
     - 1c52b28
     - both
     - release 1.1 run: tile SIGNOFF PASS (skew 36.0 ps at SS), top stopped in its tree step (RSZ-0060)
     - +4.16 (tile)
     - 0
     - +7.45 (tile, FF)
     - 0
     - 0
     - 3,822 (tile)
     - r23_release_1_1.rst
   * - r24
     - fb4f5f9
     - vcn
     - development top on r23's tile: nine trunk sinks 7.2 ps (SS) and 8.4 ps (FF) apart before any ECO
     - +27.2 (flow)
     - -
     - +3.3 (FF, flow, before the ECO)
     - 0
     - 0 (router)
     - -
     - r24_top_release_tile.rst
   * - r25
     - 58be672, d12a3be
     - vcn_tile
     - make signoff after the reset-crossing mend; layout repeats r23; SIGNOFF PASS
     - +4.16
     - 0
     - +7.45 (FF)
     - 0
     - 0
     - 3,822
     - r25_reset_crossings.rst
   * - r25
     - 58be672, d12a3be
     - vcn
     - the same make signoff; SIGNOFF PASS, top checks failed in the flat timing script (fixed in 4dcdff2)
     - +29.8
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 4,834
     - r25_reset_crossings.rst

Figures of r02 to r04 are at placement, and r05 at global route, with ideal
clocks and placement-estimated parasitics, and the top's rest on views written
from the placed tile, so they are estimates. The figures of r06 and r07 are the
flow's extraction read for each corner, and r09's are sign-off's. Areas from
r06 on include taps. Run r08 was stopped in detailed routing and gave no
figures (see r09). Figures of r10 to r13 are sign-off's; r11 and r12 were judged by parts of
the run (``--only``).

Function runs under the sign-off command, at commit 0883505 (RTL):

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - result
   * - f01
     - ``vcn``: design, bench, coverage, mutants
     - pass; 100% lines, 99.3% branches; three survivors within the bars
   * - f02
     - ``vcn_tile``: whole run
     - design, bench, coverage, mutants, size pass; every layout check
       open for want of a routed database
   * - f03
     - ``vcn``: whole run
     - design, bench, coverage, mutants, size, goals pass; every layout
       check open for want of a routed database
   * - f04
     - ``vcn``: design, bench, coverage, mutants, after the bench was
       strengthened (commit 5645813)
     - pass; mutants 28 of 30 and 20 of 20 in control logic; survivors 3 and
       18 change only switches that carry inactive elements, which no port
       shows

Releases
--------

A release is a commit whose one clean ``make signoff`` passed at both levels.
Each release is named by its commit, because a git tag does not travel with a
clone.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - run
     - how the run relates to the commit
   * - 1.0
     - 240f4c8
     - r18
     - The flow ran at 23cbdae, and the sign-off runs and project checks at
       b87ea00, which removes only a pending row. The commits after b87ea00
       up to 240f4c8 change only documents, pictures, ``runs/signoff.csv`` and a
       rewrite of ``flow/tile/pdn.tcl`` whose rebuilt supply shapes are
       identical to r18's.

Run r17 is not a release, because it left the tile SIGNOFF OPEN, and run
r25 is not one, because its ``make signoff`` failed in the top's checks.
