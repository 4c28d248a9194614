r17: release candidate run
==========================

Run r17 built both levels from an empty ``build/`` in a fresh clone with
``make signoff JOBS=8`` at commit b9525ff (flow threads pinned at eight for
the tile and six for the top). Its commit is not a release, because the
tile's sign-off stayed OPEN; release 1.0 is commit 240f4c8, with run r18 as
its run.

How it ran
----------

The run did not go through in one piece, and this is what was done:

#. ``make signoff`` at b9525ff built the tile, its hold ECO and views, and the
   top with its trunk ECO, and ran the tile's sign-off and scan checks. The
   top's final report read setup -2.2 ps at SS after the ECO, on four lane
   operand outputs of ``u_tile4`` and ``u_tile5``: the ECO had taken only
   the latest sink's path and stopped with those tiles 15 ps after the spine.
   The run was stopped during the top's sign-off.
#. Commit ccdea7a changed the ECO's search (every trunk and tap buffer, the
   sinks' distance from their mean). It ran on a copy of this run's routed
   top (``6_1_fill_routed.odb`` and ``6_final_routed.spef``) with the
   committed script, and its ``6_1_fill.odb`` replaced the first ECO's, after
   which the flow's ``do-6_report do-gds`` wrote the final database, netlist,
   SPEF and GDS again.
#. The rest of the ``signoff`` recipe ran by hand at commit e35fc97:
   ``signoff run`` at both levels, ``make scan-top flat-timing ir-map ir-flat
   ir-virus``, ``make -C flow top-clock-report tile-figures top-figures`` and
   ``make views``. Between b9525ff and that commit, ``flow/``, ``rtl/`` and
   ``constraints/`` changed only in ``flow/top/eco_trunk.tcl``, and
   ``signoff/pending`` gained the row of the tile's drop.

Tile
----

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r16
     - r17
   * - die (um)
     - 78.192 x 105.03
     - 78.192 x 105.57
     - 78.192 x 105.57 (8,254.7 um2, goal 8,260)
   * - utilization, taps counted
     - 52.02%
     - 51.69%
     - 51.95% (limit 52%)
   * - setup at SS (sign-off)
     - +6.35 ps
     - +5.39 ps
     - +5.24 ps
   * - hold at FF (sign-off)
     - +2.70 ps
     - +0.89 ps
     - +6.18 ps
   * - clk insertion at SS, skew
     - 229.9 to 331.0 ps, 62.9 ps
     - 236.1 to 326.0 ps, 49.6 ps
     - 228.9 to 334.0 ps, 66.0 ps
   * - static drop, VDD
     - 0.486%
     - 0.550%
     - 0.520% (limit 0.5%)
   * - power (power virus, TT)
     - 28.94 mW
     - 29.06 mW
     - 29.09 mW

The hold ECO swapped one clock leaf buffer (hold +3.0 to +6.2 ps in the
flow). Setup is 1.1 ps under r09's: the ECO gives no setup back, so the loss
comes from the new placement in the taller core.

The centred M6 pairs removed r16's spot at the north edge, but the drop now
peaks under the south port buffers at the east edge, (76.79, 5.13) um, 2.3 um
east of the last VDD strap on M5 (x 74.41 um). The M5 pairs start at 0.3 um
with a 2.7 um pitch, so the last pair's VSS strap fits the core (76.92 um) and
its VDD strap does not. Centring the M5 pairs in the core's width, as the M6
pairs now are, is the next step; it needs another run of both levels and was
not run. The row stays in ``signoff/pending``, so the tile's verdict is
SIGNOFF OPEN.

Top
---

The trunk ECO of commit ccdea7a swapped three trunk buffers and the tap
delays of ``axi_clk`` that brought its registers nearer the tiles' mean::

    Before, clk sinks at slow (ps): u_tile0 259.2, u_tile1 259.3, u_tile2 237.3, u_tile3 237.1, u_tile4 242.6, u_tile5 242.6, u_tile6 229.9, u_tile7 229.8, spine 234.1; spread 29.5
    clk_trunk_pair1 to SLVT: deviation at SS and FF 19.1 to 14.3 ps
    clk_trunk_west_half to SLVT: deviation at SS and FF 14.3 to 13.5 ps
    clk_trunk_pair2 to SLVT: deviation at SS and FF 13.5 to 11.9 ps
    After, clk sinks at slow (ps): u_tile0 242.6, u_tile1 242.6, u_tile2 230.4, u_tile3 230.3, u_tile4 234.3, u_tile5 234.4, u_tile6 229.9, u_tile7 229.8, spine 227.4; spread 15.2
    After, clk sinks at fast (ps): u_tile0 163.6, u_tile1 163.6, u_tile2 147.6, u_tile3 147.4, u_tile4 154.1, u_tile5 154.2, u_tile6 145.7, u_tile7 145.6, spine 151.3; spread 18.0
    After 15 swaps: setup 3.3 ps at SS, hold 8.9 ps at FF

The inner west pair is again the latest sink, 22 ps after the outer one
before the ECO, as in r16. Its buffers are swapped, and the remaining swaps
on its path would also move the spine, which is already the earliest sink,
so the ECO stops there.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r17
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (28 passed, ``levels`` open from the tile)
   * - setup at SS
     - +6.4 ps
     - +5.9 ps (lane operand outputs)
   * - hold at FF
     - +10.4 ps
     - +9.1 ps (spine scan inputs)
   * - static drop, VDD / VSS
     - 1.72% / 1.86%
     - 1.69% / 1.83% (limit 2.0%)
   * - die
     - 750.06 x 118.53 um
     - 750.06 x 119.07 um (89,310 um2, goal 89,400)
   * - utilization outside the tiles
     - 18.64%
     - 18.36%
   * - SLVT share
     - 0.4%
     - 0.6%
   * - ``clk`` insertion and skew at SS
     - 419.8 to 541.6 ps, 95.2 ps
     - 421.2 to 536.4 ps, 88.6 ps
   * - ``clk`` skew at FF
     - 65.9 ps
     - 68.9 ps
   * - ``axi_clk`` at SS
     - 481.8 to 545.1 ps, 1.7 ps
     - 449.2 to 508.2 ps, 1.9 ps
   * - sign-off's mean arrival on ``clk``, SS / FF
     - 481.6 / 309.0 ps
     - 469.7 / 302.6 ps
   * - scan chains traced and flushed
     - 72
     - 72 (836 cycles)
   * - sum of the levels' drops (``make ir-map``)
     - 2.236%
     - 2.214% (VDD, ``u_tile7``)
   * - flat timing (``make flat-timing``)
     - setup +17.2 ps SS, hold -0.9 ps FF (failed)
     - setup +14.0 ps SS, hold +5.6 ps FF (passed); lane result inputs
       +6.7 ps at FF
   * - flat IR at 1.0 times power (``make ir-flat``)
     - VSS 2.043%, VDD 1.951%
     - VSS 1.991% (``u_tile5``), VDD 1.877% (``u_tile0``), 257.66 mW
   * - flat IR at 1.2 times power (``make ir-virus``, limit 3%)
     - VSS 2.452%, VDD 2.341% (r15, on r13)
     - VSS 2.389% (``u_tile5``), VDD 2.252% (``u_tile0``), 309.19 mW
   * - hand-off views (``make views``)
     - -
     - 50 views, manifest PASSED

The top keeps less margin than r13 at SS (0.5 ps) and FF (1.3 ps). Its worst
setup paths are the lane operand outputs of the latest tiles, whose clocks the
speed-only ECO cannot bring to the spine's, and its worst hold paths are spine
scan inputs, which the tile changes do not touch; the 1.3 ps come from the
new placement. The skew of 88.6 ps is under r13's but above r16's 72.5 ps,
because the r17 tile's own spread is 105 ps at SS against 90 ps in r16.

Flat timing passed where r13 and r16 read -0.9 and -1.0 ps of hold at FF on
lane result inputs. The r17 tile left its ECO with +6.2 ps of hold at FF
(r09 +2.1 ps, r16 +0.1 ps in the flow), and the trunk ECO brought the
capturing tiles nearer the spine, so the lane result inputs read +6.7 ps
flat.

Power-virus IR map
------------------

``make ir-virus`` at 1.2 times the power-virus power (309.19 mW) against 3%
per rail. Every worst spot lies in a tile's top rows, 32 um north of the last
bump row (y = 75 um) and 38 to 54 um from the nearest bump of its rail, so
the distance from the bumps limits it, not the cells there. The maps are in
``runs/ir/ir_virus_u_tile*.png``::

    instance  rail  pct    margin_pct  bump_um  within 2.7 um, by power
    u_tile0   VDD   2.252  0.748       49.8     bcast_out port buffers 76%, issue_data flops 10%
    u_tile2   VDD   2.027  0.973       49.6     bcast_in port buffers 68%, logic into forward_settings 13%
    u_tile7   VDD   1.880  1.120       49.7     clock buffers 47%, ret_data flops 16%
    u_tile1   VSS   2.384  0.616       47.8     issue_data flops 31%, input multiplexers 31%
    u_tile3   VSS   2.332  0.668       53.5     bcast_out port buffers 61%, issue_data flops 19%
    u_tile5   VSS   2.389  0.611       47.8     issue_data flops 31%, input multiplexers 31%

The Benes multiplexer columns stay within 0.11 points of each instance's worst
spot on VSS and 0.27 points on VDD. Nothing was changed to clear these spots:
all sixteen rows pass with at least 0.61 points of margin, and the bump grid
offset (pads at x = 25 + 50 i um and y = 25 and 75 um from the block's lower
left corner) is the one given in the integration notes.

Not run or left open
--------------------

- The tile's VDD drop (0.520%) stays open, as above.
- Sign-off was not run with ``--record``, so ``runs/signoff.csv`` keeps the
  r13 and r09 figures; this record and the README give r17's.
- The steady-window power of the power virus was not measured (at most 1.092
  times the whole-run figure).
- ``make signoff`` did not run through in one piece (see How it ran).
