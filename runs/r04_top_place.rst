r04: top through detailed placement on the tile's own views
===========================================================

``make -C flow top-place`` at commit d2de40d, four threads, 7 min 9 s, on the
LEF and Liberty that ``make -C flow tile-views`` wrote from the placed tile of
r03. The die is 717.984 x 110.43 um: two end margins of 3.996 um, eight tiles
of 78.192 um, eight channels of 3.996 um and a 52.488 um spine.

From ``top_place.txt``::

    functional, slow: setup WNS 65.5 ps, TNS 0.0 ps, hold WNS -10.0 ps, TNS -19.7 ps
    functional, fast: setup WNS 147.5 ps, TNS 0.0 ps, hold WNS -9.0 ps, TNS -35.5 ps
    broadcast to the far tiles: slack 131.1 ps, u_ctrl/u_arbiter.select... to u_tile3/bcast_in[385]
    hold bit, far tiles: slack 203.7 ps, u_ctrl/u_grant.hold... to u_tile7/bcast_in[384]
    lane take inputs: slack 191.5 ps, lane_op_take[10] to u_ctrl/u_grant.lane_op_valid[10]...
    AXI readies: slack 765.7 ps, u_ctrl/u_axi_sync.stages[1]... to s_axi_arready
    cells: 18373 standard cells, 2576 um2, 72 of them outside the spine, 0.0% SLVT
    spine: 45.0% of 5683 um2

The hold misses are on ``scan_in[70]`` and ``scan_in[71]``, which reach the
first flop of a spine chain with no logic between. They are left to hold repair
after the clock tree. The top's slack rests on views of a placed tile with
ideal clocks, so it is an estimate, and it does not include paths inside the
tiles.
