r21: tile clock tree for its loads
==================================

Release 1.0's tile spent 5.59 mW of its 28.87 mW power-virus power in clock
tree cells (sign-off's ``power/instances.tsv`` of run r18): 335 leaf buffers,
459 other tree buffers, 284 dummy loads and 18 delay buffers, all BUFx12.
Reading the tree by net showed where it goes. The builder got every gated
net, so each of the 128 bank entry gates (eight flops each) got a root buffer
and two branch buffers (384 BUFx12 for 1,024 flops, ``Path depth 2 - 2`` for
every bank net in the tree log), and the leaf clusters of the stage gates'
trees averaged eleven flops on a BUFx12. The banks were then balanced against
the stage gates by delay buffers and dummy loads.

By net, in our own estimate of r18's tree on this run's placement (TT,
OpenSTA's propagated clock activity, so gated nets count less than in the
power virus):

.. list-table::
   :header-rows: 1

   * - nets
     - cells
     - power (own estimate)
   * - eleven stage gates' trees, leaf buffers
     - 300 BUFx12
     - 2.62 mW
   * - eleven stage gates' trees, other buffers
     - 45 BUFx12
     - 0.55 mW
   * - 128 bank entry nets
     - 384 BUFx12
     - 0.52 mW
   * - root's gate tree, leaf and other buffers
     - 41 BUFx12
     - 0.50 mW
   * - ungated tree (bank pointers)
     - 25 BUFx12
     - 0.24 mW
   * - dummy loads and delay buffers
     - 284 and 18
     - 0.34 mW
   * - together
     - 1,097
     - 4.77 mW

The stage gates' leaf buffers, which switch every cycle under the power
virus, carry most of it: a BUFx12 for every eleven flops on average. The
bank nets' buffers are the most numerous and the least used.

Trials
------

Each trial rebuilt the tree from the same placed tile (``3_place.odb`` of
this run, which repeats r18's placement) with one openroad session for the
tree and another for the figures, in a scratch folder outside the
repository. Skew and insertion are the project's clock report on placement
estimates (clock wires on M5). Power is our own estimate at TT with the
clock activity propagated by OpenSTA, not sign-off's power on the power-virus
run, and serves only to compare the trials.

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - leaf / other / delay buffers, dummy loads
     - tree power (own estimate)
     - insertion at SS, skew SS / FF
   * - r18
     - BUFx12 only, every gated net built
     - 335 / 460 / 18, 284
     - 4.77 mW
     - 246.2 to 335.2 ps, 47.6 / 30.4 ps
   * - A
     - BUFx4 to BUFx12, clusters of 30 within 40 um, no dummy loads
     - 184 / 448 / 17, 0
     - 2.82 mW
     - 249.9 to 337.1 ps, 48.3 / 30.8 ps
   * - B
     - A, bank nets not built
     - 184 / 64 / 4, 0
     - 2.40 mW
     - 181.5 to 353.7 ps, 139.6 / 85.8 ps
   * - C
     - B, bank gates moved to the ungated tree's leaves
     - 153 / 62 / 4, 0
     - 2.22 mW
     - 251.4 to 378.1 ps, 88.3 / 50.5 ps
   * - C2 (taken)
     - B, bank gates one level above those leaves
     - 153 / 62 / 4, 0
     - 2.22 mW
     - 251.4 to 349.5 ps, 59.7 / 34.3 ps
   * - C3
     - C with ICGx2 bank gates
     - 153 / 62 / 4, 0
     - 2.22 mW
     - 251.4 to 367.3 ps, 77.4 / 45.6 ps
   * - E
     - B with ``-no_insertion_delay``
     - 162 / 36 / 0, 0
     - 2.08 mW
     - 153.3 to 367.5 ps, 189.7 / 111.2 ps

In B the bank gates stay on the builder's gate tree, which counts no delay
below a gate whose net it did not build, so the bank flops came 110 ps before
the stage flops (mean 225 against 295 to 349 ps at SS). On the leaves of the
ungated tree (C) they came 45 ps late, one gate delay after the pointer flops
beside them. One level higher (C2) the bank flops span 321 to 350 ps at SS,
and the stage groups 290 to 329 ps. ICGx2 bank gates load the leaves more
than they gain (C3). With ``-no_insertion_delay`` every gate joins the
register tree and the stage trees hang below it (E).

The skew of C2 is no longer set by the banks but by the spread between the
stage gates' own trees (benes3 mean 295 ps, benes1 319 ps at SS) and by the
unequal load of the eight nets that carry the bank gates (16 gates each on
average). Neither was reworked in this run.

Flow run
--------

The flow (commit f3a4787, ``make -C flow tile-eco``, eight threads) gave::

    [INFO FLW-0973] Moved 128 bank gates to 8 nets of the ungated tree, removed 33 unloaded tree buffers
    4_cts, clk, 4640 clock pins, placement estimate
    slow: insertion 251.4 to 348.0 ps, skew 58.1 ps
    fast: insertion 142.6 to 197.0 ps, skew 33.8 ps
    [INFO FLW-0974] Clock rule clock_double on 66 nets above the flops
    5_1_grt, clk, 4640 clock pins, global routes
    slow: insertion 258.7 to 355.6 ps, skew 57.5 ps
    fast: insertion 147.1 to 201.4 ps, skew 33.1 ps

Global routing ended with no overflow (M2 45%, M3 49%, M4 36%, M5 28%, M6
23% used), and the flow's repair after it left setup at +15.1 ps at SS on
global-route parasitics (``bcast_out[13]``) and hold at +11.7 ps, against the
flow's margin of 12 ps, after 207 hold endpoints were repaired.

The routing rule was not in effect in this flow run. ``create_ndr`` takes a
multiplier as ``*2`` and only warned (``ODB-1009``) on the ``2*`` that the
hook gave it, so the 66 ruled nets kept the default width and spacing. With
the rule written as ``{M4:M6 *2}`` and read back (commit a0b82b2), global
routing of the same tree in a scratch folder gave::

    M5 63496 of 219272 (28.96%), M6 33764 of 135883 (24.85%), no overflow
    5_1_grt: slow: insertion 252.7 to 349.6 ps, skew 58.6 ps
    setup +15.6 ps, hold +12.0 ps after the flow's repair

The detailed route that followed started from the global route without the
rule. It ended with no violation (192,541 um of wire), and on the routed,
extracted tile::

    6_final, clk, 4640 clock pins, extracted
    slow: insertion 248.1 to 345.2 ps, skew 58.9 ps
    typical: insertion 180.4 to 250.4 ps, skew 43.1 ps
    fast: insertion 141.6 to 198.0 ps, skew 35.7 ps
    finish report_worst_slack: worst slack max 6.18

The routed tile's picture is ``runs/vcn_tile_route.png`` (the flow's final
routing image, reduced as ``make -C flow pictures`` does).

The hold ECO then swapped four leaf buffers to their SLVT twins::

    [INFO FLW-0990] Before: setup 6.2 ps at SS, hold 3.9 ps at FF
    [INFO FLW-0994] After 4 swaps: setup 6.2 ps at SS, hold 6.1 ps at FF

and left the skew at 58.9 ps at SS and 34.9 ps at FF (r18: setup +6.9 ps,
hold +6.1 ps, two swaps). Routing added 0.8 ps to the built skew, against 19.8 ps in r18. Our own
estimate of the tree's power on the routed, extracted tile is 2.22 mW
(153 leaf, 62 other and 4 delay buffers; the clock group of OpenSTA's report
2.44 mW with the gates), against 4.77 mW for r18's settings on placement
estimates.

Sign-off's power check then ran alone on the tile after the ECO
(``signoff run signoff/vcn_tile.toml --only power,ir`` with its own
``--out``). By instance name in its ``power/instances.tsv`` (power virus,
TT), against r18's table:

.. list-table::
   :header-rows: 1

   * - cells
     - r18
     - r21
   * - clock leaf buffers (``clkbuf_leaf*``)
     - 335, 3.80 mW
     - 153, 1.96 mW
   * - other tree buffers (``clkbuf*``)
     - 459, 1.39 mW
     - 62, 0.75 mW
   * - dummy loads (``clkload*``)
     - 284, 0.23 mW
     - 0
   * - delay buffers (``delaybuf*``)
     - 18, 0.16 mW
     - 4, 0.03 mW
   * - clock tree cells together
     - 1,097, 5.59 mW
     - 219, 2.73 mW (51% less)
   * - scan flops (SDFHx1)
     - 4,640, 9.93 mW
     - 4,640, 9.91 mW
   * - hold buffers
     - 2,982, 0.86 mW
     - 2,820, 0.85 mW
   * - clock gates (ICGx1)
     - 139
     - 139, 0.18 mW
   * - tile, every cell
     - 28.87 mW
     - 26.03 mW

The same run read ``clock_power_mw`` 2.91 mW (r18 5.71 mW) and
``power_mw`` 26.03 mW, and the tile's static drop at that power 0.293%
(2.05 mV) against 0.5%, 0.009 points above r18's 0.284%. Both checks passed.

Against the release's targets, on this run so far:

- tree power: 2.73 mW against 5.59 mW in sign-off's power, 51% less, which
  meets the 30% target; the tile's power-virus power is 26.03 mW against
  28.87 mW;
- skew at SS: 58.1 ps built, 57.5 ps at global route and 58.9 ps routed
  (FF 35.7 ps), against the target of 50 ps, which is missed; r18 routed
  67.4 ps;
- insertion: 248.1 to 345.2 ps at SS routed, against 231.3 to 338.4 ps in
  r18.

Not run or open
---------------

- Detailed routing with the routing rule in effect was not run. Sign-off
  timing, the views and the top on this tile were not run.
- The 50 ps skew target is missed by 8 ps at build. What limits it is the
  spread between the stage gates' trees and the bank gates' unequal taps, as
  above.
- The bank gates are moved after the builder has balanced its trees, so the
  builder never sees the load they add to the eight tap nets.
