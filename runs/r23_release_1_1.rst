r23: release 1.1 run, stopped in the top's tree
================================================

Run r23 built both levels from an empty ``build/`` in a fresh clone with
``make signoff JOBS=8`` at commit 1c52b28, with no change to the checkout
during the run, from 00:06 to 02:15 UTC, exit status 2. The tile read
SIGNOFF PASS and passed its own checks, and it meets the release's tile
targets. The top's flow stopped in its tree step, so the top was not built
and the run is not a release: release 1.0 (240f4c8, r18) remains the latest
release.

The steps ran side by side as ``make signoff`` now schedules them (log times
in UTC):

::

    00:06:55 tile-flow started
    01:35:33 tile-flow ended with exit status 0
    01:35:33 top-flow, tile-signoff and tile-checks started
    01:38:40 tile-checks ended with exit status 0
    02:04:05 tile-signoff ended with exit status 0
    02:15:29 top-flow ended with exit status 2
    make signoff FAILED in: top-flow top-signoff top-checks ir-checks views

The tile's flow took 1 h 29 min, its sign-off 28.5 minutes at ``-j 5`` beside
the top's flow, and its scan and layout checks 3 minutes.

Three earlier starts were stopped:

- At commit 6facae8 (22:06), in the tile's detailed route. Its clock nets
  carried a rule of double width, which the kit's width tables do not allow
  on M4 and M5, and the router was left with 68 RECTONLY violations on those
  nets after eight passes (review row R26). Commit ddc038e keeps the rule's
  double spacing at the default width.
- At commit ddc038e, at once: ``make ir-virus`` there read its scale from
  ``make steady-power``, which ``make signoff`` does not run. Commit 89e947e
  put ir-virus back on 1.2 times sign-off's power.
- At commit 89e947e, during synthesis: the scan flush had no model for the
  SLVT clock gate that the tile's hold ECO can swap in (r21's tile has one,
  and the flush's Verilator build stops on it with MODMISSING, seen on r21's
  netlist). Commit 1c52b28 adds models for the other flavours
  (``tests/clock_gate_models.sv``).

What changed against release 1.0 (r18)
--------------------------------------

- Tile tree (commits f3a4787, a0b82b2, bdc9886, 87c8e64, 6facae8, ddc038e):
  the builder gets the root and the eleven stage gates' nets only, with BUFx4
  to BUFx12 and no dummy loads. The 128 bank gates drive their eight flops
  directly and hang one level above the leaves of the ungated tree.
  The early stage gates get BUFx2 delays ahead of their clock pins (13 in
  this run), and the clock nets above the flops are routed under double
  spacing on M4 to M6.
- Top trunk (commits 21ddec1, cdaad38, 87c8e64, 6facae8): nine trunk nets on
  M6 and M7 under their own rule, the spine's tap at the root, and the
  spine's and ``axi_clk``'s targets moved by the trunk's estimate error
  measured in r20, less 5 ps.
- Flow-only hold uncertainty on the tiles' clock pins 34 ps (was 20).
- ``make signoff`` runs its steps side by side (commit 7d1672d) and names
  the run in the view manifest.

Tile
----

The tree step put 13 delay buffers ahead of ten of the eleven stage gates
(FLW-0964) and inserted 1,797 hold buffers (r21 1,780). The tree report
after it gave 273.7 to 350.6 ps of insertion at SS and 34.0 ps of skew. The
detailed route ended with no violation after its passes (47.6 minutes). The
hold ECO swapped three clock leaf buffers (hold at FF +3.9 to +6.2 ps in the
flow, setup +4.2 ps at SS). ``make -C flow tile-clock-report`` on the final
database::

    6_final, clk, 4640 clock pins, extracted
    slow: insertion 254.5 to 330.5 ps, skew 36.0 ps, earliest delay1_data[114]$_DFF_P_/CLK, latest g_bank[30].u_bank.g_entry[3].row_data[7]$_DFF_P_/CLK
    typical: insertion 187.3 to 240.0 ps, skew 24.2 ps
    fast: insertion 147.2 to 189.3 ps, skew 20.4 ps

.. list-table::
   :header-rows: 1

   * - figure
     - r18 (release 1.0)
     - r23 (release 1.1)
   * - sign-off verdict
     - SIGNOFF PASS (26 checks passed)
     - SIGNOFF PASS (26 checks passed)
   * - setup at SS (sign-off)
     - +6.90 ps (``bcast_in[335]`` to ``bcast_out[335]``)
     - +4.16 ps (``bcast_in[340]`` to ``bcast_out[340]``)
   * - hold at FF (sign-off)
     - +6.11 ps
     - +7.45 ps
   * - ``clk`` insertion at SS, skew (target 50 ps)
     - 231.3 to 338.4 ps, 67.4 ps
     - 254.5 to 330.5 ps, 36.0 ps
   * - ``clk`` skew at FF
     - -
     - 20.4 ps
   * - skew added by routing (SS)
     - 19.8 ps (47.6 to 67.4)
     - 2.0 ps (34.0 to 36.0)
   * - utilization, taps counted
     - 51.58%
     - 49.10% (limit 52%)
   * - SLVT share
     - 0.7%
     - 0.2% (50 of 27,243 cells)
   * - static drop (sign-off)
     - 0.284%
     - 0.290% (limit 0.5%)
   * - power (power virus, TT)
     - 28.87 mW
     - 25.98 mW
   * - ``clock_power_mw``
     - 5.71 mW
     - 2.87 mW
   * - scan
     - 8 chains of 580 flushed
     - 8 chains of 580 flushed (836 cycles)

Clock tree cells in sign-off's power of the tile (TT, ``power/instances.tsv``,
by ``scripts/clock_cells.py``; r18's from the same table of its run):

.. list-table::
   :header-rows: 1

   * - cells
     - r18 count
     - r18 power
     - r23 count
     - r23 power
   * - clock leaf buffers (``clkbuf_leaf*``)
     - 335 (BUFx12)
     - 3.80 mW
     - 153 (BUFx8)
     - 1.94 mW
   * - other tree buffers (``clkbuf*``)
     - 459 (BUFx12)
     - 1.39 mW
     - 62 (52 BUFx8, 10 BUFx12)
     - 0.71 mW
   * - dummy loads (``clkload*``)
     - 284
     - 0.23 mW
     - 0
     - 0
   * - delay buffers (``delaybuf*``, ``clkdelay_*``)
     - 18
     - 0.16 mW
     - 17 (13 BUFx2, 4 BUFx8)
     - 0.05 mW
   * - together
     - 1,097
     - 5.59 mW (19% of 28.87)
     - 232
     - 2.70 mW (10.4% of 25.98), 52% less

The tile's worst setup path is again a feedthrough from a ``bcast_in`` port
to its ``bcast_out`` port through buffers only, and it has 2.74 ps less than
in r18. Its register paths keep +37.4 ps at SS. The feedthroughs' wires were
routed anew beside clock nets under the new spacing rule; the path's change
was not traced further. The static drop rose by 0.006 points (0.290%
against 0.284%) although the tile's power fell by 10%; where its worst node
moved was not compared.

Top
---

The top's tree step stopped in the hold repair after the tree::

    [INFO RSZ-0046] Found 6710 endpoints with hold violations.
    ...
    final |       0 |    7007 |            0 |    +1.0% | -25.060 | -27613.881 | u_tile4/iss1_data[192]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 7007 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The resizer stops at 20% of the instances in buffers. The misses were the
tiles' inputs (``lane_res_data``, ``iss1_data``, ``scan_in``) and the spine's
scan inputs, from -56.4 ps at the start. Run r22, on r21's tile views and
20 ps of flow hold uncertainty on the tile pins, found 5,233 endpoints and
inserted 6,727 buffers, just under the limit. This run's tile clocks its
stages later (the stage gate delays put the result stage, which takes
``lane_res_data``, about 25 ps later: its flops' mean at SS after the tree
is 337.2 ps against 312.6 ps without the delays), so its views ask more
hold of their inputs, and the flow's uncertainty on the tile pins was 34 ps
(review row R20). Commit fb4f5f9 raises the limit to 40% for the top. The
spine's delays had been set before the stop::

    [INFO FLW-0987] Tile registers at 514.1 ps slow, 316.8 ps fast
    [INFO FLW-0969] Spine registers aimed at 480.6 ps slow, 290.5 ps fast for the routed trunk
    [INFO FLW-0989] clk_spine_out: 10 delay buffers, registers at 475.7 ps slow, 280.6 ps fast
    [INFO FLW-0989] axi_clk: 19 delay buffers, registers at 488.4 ps slow, 294.4 ps fast

With one buffer step of about 12 ps at SS and 6 ps at FF, the spine ended
4.9 and 9.9 ps earlier than its aim, so the 5 ps of R18 were used up by the
step.

Not run or left open
--------------------

- The top was not built: its sign-off, the trunk's nine sinks, the top's skew
  and insertion, flat timing, the IR checks, the block's power and the views
  were not run in this run. A top built on this run's tile is run r24.
- The tile's setup at SS is 2.74 ps below r18's, on a feedthrough path; the
  cause was not traced.
- The tile's hold buffers after the tree (1,797) follow from the stage
  balance's counts, which are set gate by gate (review row R21).
