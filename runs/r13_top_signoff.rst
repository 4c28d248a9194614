r11 to r13: the top to SIGNOFF PASS
===================================

Three top runs followed r10, each from synthesis to GDS with ``make -C flow
top-route`` (six threads) on the views of the r09 tile, each in a build folder
of its own. Sign-off of r13 then ran whole with ``signoff run signoff/vcn.toml
-j8 --record`` at commit c3783eb (the flow and constraints of commit 04b0242).

r11: trunk fixes
----------------

r11 (commit e2658ef, placement of r10) carried the trunk in a full-width row
and the renamed trunk nets. A sign-off run of every layout, logic and timing
check but drc (``--only``) then passed placement, grid, lvs, parasitics,
equiv, rtl, gatesim and power, which r10 could not pass or run. What was left:

- structure and crossings: the AXI inputs that the register map never reads
  and the constant OKAY responses were not listed, nor the reset
  synchronizers, nor that ``axi_clk`` and ``clk`` keep a fixed phase;
- slack: hold -12.9 ps at SS from ``scan_in[71]``, which was timed from
  ``clk`` while chain 71 holds the AXI-domain flops; removal of the reset
  synchronizers' first stages in shift mode (-121.6 ps at SS); hold -5.9 ps at
  FF on 162 lane result inputs that ran from a port straight to a tile pin;
- electrical: 12,479 ports without a buffer;
- ir: VDD 3.18% at ``u_tile7``, VSS 2.34% at ``u_tile3``, against 2.0%.

The r10 record put the hold rows down to ``axi_clk`` arriving late after
extraction. r11's clock report shows ``clk`` 419 to 536 ps and ``axi_clk`` 477
to 541 ps at SS, and the rows went away once the AXI chain's ports counted from
``axi_clk``, so the reference clock of those ports was the cause.

r12: port buffers and constraints
---------------------------------

r12 (commit cce08fd) buffered every port in eight new rows of the south strip
and the north strip (12,711 BUFx2), timed chain 71's ports from ``axi_clk``,
held both resets released in shift mode, and widened the M8 straps to 2.0 um
at 6.0 um pitch. On r11's database the wider straps took the sign-off drop
from 2.34% to 2.08% on VSS and from 3.18% to 3.13% on VDD. Sign-off of r12
(``--only``, then drc, clocks and the constraint checks) passed all but three
rows: seven spine scan outputs without buffers (the chains are stitched after
the ports are buffered), two lane operand outputs 3.2 ps short at SS behind a
BUFx2 that took 44 ps into 10 fF, and ten lane result inputs at -0.9 ps hold
at FF. The IR drop stood at 3.04% on VDD.

The flat IR run (``make ir-flat``, commit c3783eb), run on r11, put the east
end's VDD drop at the real cells near the die edge (3.19%), 90 um from the last
VDD pad column, since the die's last 50 um bump cell did not lie wholly on the
die and held no pad. The sign-off figure is therefore the floorplan's and not
the grid's.

r13: die of whole bump cells
----------------------------

r13 (commit 04b0242) widened the die from 714.312 to 750.06 um by the end
margins, so that VDD pad columns stand over both end tiles, buffered the spine
scan ports after stitching, made every output buffer a BUFx4, and gave hold
into the tiles 12 ps more margin in the flow's constraints only. The trunk
placement now steps over tap cells, since the wider die put its root on one.

Sign-off reads SIGNOFF PASS with 29 checks passed (frozen, antenna, rebuilt
and faults are not applicable, and record wrote the first figures of ``vcn``
to ``runs/signoff.csv``)::

    PASS  slack        33 of 33 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.7164 % (at most 2), 12 mV at u_tile7
            drop/VSS: 1.8571 % (at most 2), 13 mV at u_tile1
    PASS  drc          3 of 3 items passed (173 of 864 windows)
    SIGNOFF PASS vcn: 29 passed

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11
     - r12
     - r13
   * - die (um)
     - 715.716 x 115.29
     - 715.716 x 115.29
     - 714.312 x 118.53
     - 750.06 x 118.53
   * - setup, SS (ps)
     - +20.4
     - +28.6
     - -3.2
     - +6.4
   * - hold, worst (ps)
     - -99.8
     - -121.6 (shift removal)
     - -0.9 (FF)
     - +10.4 (FF)
   * - ports without buffer
     - 12,479
     - 12,479
     - 7
     - 0
   * - IR drop VDD / VSS (%)
     - not run
     - 3.18 / 2.34
     - 3.04 / 2.14
     - 1.72 / 1.86
   * - top cells placed
     - 19,505
     - 19,505
     - 32,870
     - 33,436

Other results on r13:

- Clock report through the tile views (``make -C flow top-clock-report``):
  ``clk`` 419.8 to 541.6 ps with 95.2 ps of skew at SS, 265.9 to 348.8 ps and
  65.9 ps at FF; ``axi_clk`` 481.8 to 545.1 ps and 1.7 ps at SS. Both are
  within 590 (700) ps and 100 ps, the skew of ``clk`` by 4.8 ps.
- Scan (``make scan-top``): 72 chains traced (the tiles' 580 flops each, the
  spine's 404 and 405, the AXI chain 54), and the flush passes through all of
  them in 836 cycles.
- Flat IR (``make ir-flat``): PASSED, worst 14.30 mV (2.043%) on VSS in
  ``u_tile1`` and ``u_tile2``, worst VDD 13.65 mV (1.951%) in ``u_tile0``,
  against 2.5%; 300,000 cells, 312 s, 4.8 GB. The maps of the eight instances
  are in ``runs/ir/``. The sum of the two levels' own maps (``make ir-map``)
  reads 2.236% on VSS in ``u_tile1``.
- Flat timing (``make flat-timing``): FAILED on hold, -0.9 ps at FF on four
  lane result inputs into ``u_tile0`` (TNS -1.9 ps), which sign-off on the
  views reads at +10.4 ps. Flat, the port budgets count from a tile register
  (``u_tile3/result_mask[15]``) where the views' run takes a spine register,
  and the margin added in the flow did not cover that difference. Setup is
  +17.2 ps at SS, the broadcast into the far tiles +56.1 ps (``u_tile3``) and
  +62.6 ps (``u_tile7``). Listed in ``signoff/pending``.
- Layout figures (``make -C flow top-figures``): utilization of the area
  outside the tiles 18.64%, SLVT 0.4% (139 of 33,436 cells), channels 3.996 um,
  end margins 20.79 and 20.77 um to the core's edges.

Not run on r13: a whole ``make signoff`` from a clean checkout.
