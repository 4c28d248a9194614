r03: tile through detailed placement
====================================

``make -C flow tile-ci`` at commit d2de40d, eight threads, 5 min 36 s from a
clean build folder. The core is 76.032 x 98.01 um (1,408 sites by 363 rows),
sized from the scan netlist (3,332 um2) with 16% growth to routing at 52%.

From ``tile_place.txt``::

    functional, slow: setup WNS 6.8 ps, TNS 0.0 ps, hold WNS 7.5 ps, TNS 0.0 ps
    functional, fast: setup WNS 50.6 ps, TNS 0.0 ps, hold WNS 0.2 ps, TNS 0.0 ps
    broadcast feedthrough: slack 6.8 ps, bcast_in[32] to bcast_out[32]
    hold bit to the clock gates: slack 248.4 ps, bcast_in[384] to u_gate_benes2.u_icg/ENA
    lane operand outputs: slack 86.1 ps, ...read_pointer[0]$_SDFFE_PP0P_/QN to lane_op_data_a[131]
    cells: 23910 standard cells without taps, 4640 scan flops, 0.0% SLVT
    utilization: 3521 um2 with taps, 47.3% of 7452 um2

The worst path is the broadcast feedthrough, held by its 610 ps bound (460 ps
arrival at the far tile, 120 ps through this one, 30 ps uncertainty). The Benes
stages have over 400 ps to spare. No timing repair was run at placement.

Not checked here: the clock tree, hold after the tree (only +0.2 ps at FF with
ideal clocks), routing, and the shift mode beyond the flow's own view.
