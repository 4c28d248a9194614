r25: both levels laid out again after the reset-crossing mend
==============================================================

Run r25 built both levels from an empty ``build/`` in a fresh clone with
``make signoff JOBS=8``, after the RTL change of commit 76ede38 (the other
domain's reset reaches a side's readies only through a copy registered on
that side's clock, review row R27), the shift SDCs that hold the clock gates'
SE pins at 0 and the views' SDC filter (commit 58be672). Both levels read
SIGNOFF PASS. The run's ``make signoff`` still failed, in its top checks,
because the flat timing script read a variable that commit 58be672 had
removed, so r25 is not a release: release 1.0 (240f4c8, r18) remains the
latest release.

The run started at commit 58be672 at 11:07 UTC. At 11:41, during the tile's
detailed route, the clone was fast-forwarded to d12a3be, which adds the
testbench's reset-crossing runs, the shift-timing check and documents only:
no file that the tile's flow reads changed, and every later step read
d12a3be. The steps (log times in UTC)::

    11:07:56 tile-flow started
    11:59:49 tile-flow ended with exit status 0
    11:59:49 tile-signoff, tile-checks and top-flow started
    12:02:24 tile-checks ended with exit status 0
    12:13:47 tile-signoff ended with exit status 0
    13:25:19 top-flow ended with exit status 0
    13:25:19 top-checks and top-signoff started
    13:47:27 top-checks ended with exit status 2
    14:05:15 top-signoff ended with exit status 0
    14:05:15 ir-checks started

The tile's flow took 52 minutes, the top's 1 h 26 min, the tile's sign-off
14 minutes at ``-j 5`` and the top's 40 minutes at ``-j 9``.

Top checks
----------

Every flat timing session stopped at its report line::

    Error: flat_timing.tcl, 466 can't read "gate_enables": no such variable

Commit 58be672 moved the case analysis on the gates' SE pins into the shift
SDCs and removed the loop of ``scripts/flat_timing.tcl`` that set
``gate_enables``, but not the line that printed it. Commit 4dcdff2 counts
the gates whose SE the constraints hold at 0 instead. ``make flat-timing``
at 4dcdff2 on this run's databases (from the checkout, with
``TOP_RESULTS`` and ``TILE_RESULTS`` on the clone's build) gave:

::

    func, slow corner, vcn flat
      setup WNS      0.3 ps   TNS        0.0 ps   0 failing endpoints
            worst lane_res_data[1330] -> u_tile6/result_data[162]$_DFF_P_/D, clock 488.7 -> 423.9 ps
      hold  WNS     23.9 ps   TNS        0.0 ps   0 failing endpoints
      1112 clock gates with SE held at 0, no register or endpoint untimed
    func, fast corner, vcn flat
      setup WNS    203.8 ps   TNS        0.0 ps   0 failing endpoints
      hold  WNS      8.1 ps   TNS        0.0 ps   0 failing endpoints
            worst u_tile1/benes3_data[253]$_DFF_P_/QN -> u_tile1/g_bank[31].u_bank.g_entry[1].row_data[5]$_DFF_P_/D, clock 256.0 -> 303.6 ps
    shift, slow corner, vcn flat
      setup WNS   5427.0 ps   TNS        0.0 ps   0 failing endpoints
      hold  WNS     23.9 ps   TNS        0.0 ps   0 failing endpoints
      1112 clock gates with SE held at 0, no register or endpoint untimed
    shift, fast corner, vcn flat
      setup WNS   5674.9 ps   TNS        0.0 ps   0 failing endpoints
      hold  WNS      8.1 ps   TNS        0.0 ps   0 failing endpoints
      1112 clock gates with SE held at 0, no register or endpoint untimed

PASSED, every session. The flat setup at SS, +0.3 ps on a lane result input
into ``u_tile6``, is 15.1 ps below r18's (+15.4 ps on a register-file
input). The path was not traced further.

The scan flush (72 chains, 836 cycles), the top's clock report and its
layout figures passed in the same step.

Tile
----

The tile's flow reads no file that changed since r23, and its layout
repeated r23's: the same 13 stage delay buffers, the same three hold-ECO
swaps (hold at FF +3.9 to +6.2 ps in the flow), no routing violation, and
the same clock report on the final database::

    6_final, clk, 4640 clock pins, extracted
    slow: insertion 254.5 to 330.5 ps, skew 36.0 ps
    typical: insertion 187.3 to 240.0 ps, skew 24.2 ps
    fast: insertion 147.2 to 189.3 ps, skew 20.4 ps

Sign-off: SIGNOFF PASS, 26 checks. Setup +4.16 ps at SS (``bcast_in[340]``
to ``bcast_out[340]``), hold +7.45 ps at FF, static drop 0.29% on each rail,
utilization 49.10%, power 25.96 mW with ``clock_power_mw`` 2.87 mW. The
clock tree cells (``scripts/clock_cells.py`` on sign-off's
``power/instances.tsv``) are as in r23: 153 leaf buffers (1.94 mW), 62
other tree buffers (0.71 mW), 17 delay buffers (0.05 mW), no dummy load,
232 cells and 2.70 mW together, 10.4% of the tile's power.

Shift mode behind the clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off read the shift SDC with the 139 gates' SE pins held at 0 (139
``set_case_analysis 0`` lines in its ``effective.sdc`` at SS and FF, and 139
STA-1521 warnings that the constant from ``scan_en`` differs). Its shift
figures: setup +1,854 ps at SS, hold +7.45 ps at FF. ``make shift-timing``
on the routed tile (``6_final.odb`` with its SPEF, clock propagated):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - registers with a rising ``scan_clk`` edge
     - 4,640 of 4,640
     - 4,640 of 4,640
   * - clock gates passing a rising edge
     - 139 of 139
     - 139 of 139
   * - SI pins with a setup and a hold path
     - 4,640 of 4,640
     - 4,640 of 4,640
   * - worst setup to an SI pin behind a gate
     - 5,720.2 ps
     - 5,841.4 ps
   * - worst hold to an SI pin behind a gate
     - 23.9 ps
     - 9.1 ps
   * - worst hold to an ungated SI pin
     - 35.8 ps
     - 11.5 ps

With the SDC before commit 58be672 (``shift-timing-bad-input`` in the same
step, on the routed tile at SS) 128 registers had a clock edge and 94 SI
pins a path::

    FAILED: slow: no clock gates passing a rising scan_clk edge; 4512 registers without a rising scan_clk edge; 4546 SI pins without a setup path; 4546 SI pins without a hold path

Top
---

The top's tree step put the spine's delays as in r24 and repaired hold at
6,721 endpoints (worst -54.6 ps) with 1,818 buffers, and 44 more at global
route; r24 inserted 11,013 on the same tile for nearly the same endpoints.
Why the repair needed far fewer buffers here was not traced::

    [INFO FLW-0987] Tile registers at 514.3 ps slow, 316.8 ps fast
    [INFO FLW-0969] Spine registers aimed at 480.8 ps slow, 290.5 ps fast for the routed trunk
    [INFO FLW-0989] clk_spine_out: 10 delay buffers, registers at 476.2 ps slow, 280.9 ps fast
    [INFO FLW-0989] axi_clk: 19 delay buffers, registers at 486.8 ps slow, 293.4 ps fast
    [INFO RSZ-0046] Found 6721 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1818 hold buffers.

Detailed routing ended with no violation. On the routed, extracted top
before the trunk ECO the nine sinks were 4.9 ps apart at SS and 4.4 ps at
FF, which meets the release target of 10 ps in a release-run database::

    Before: setup 29.2 ps at SS, hold 2.2 ps at FF
    Before, clk sinks at slow (ps): u_tile0 192.9, u_tile1 193.2, u_tile2 192.8, u_tile3 192.7, u_tile4 197.7, u_tile5 197.6, u_tile6 196.3, u_tile7 196.3, spine 196.9; spread 4.9
    Before, clk sinks at fast (ps): u_tile0 116.7, u_tile1 117.0, u_tile2 116.6, u_tile3 116.5, u_tile4 120.9, u_tile5 120.8, u_tile6 119.7, u_tile7 119.7, spine 117.5; spread 4.4
    clk_trunk_east_half to SLVT: deviation at SS and FF 3.8 to 2.8 ps
    clk_spine_out_..._delay9 to SLVT: deviation at SS and FF 2.8 to 2.1 ps
    After, clk sinks at slow (ps): ... spread 3.2
    After, clk sinks at fast (ps): ... spread 2.3
    axi_clk: registers at 437.7 ps slow, 283.9 ps fast, tiles' registers at 449.6 and 271.4
    After 20 swaps: setup 29.7 ps at SS, hold 10.4 ps at FF

The ECO swapped two trunk buffers and 18 of ``axi_clk``'s delay buffers
(``axi_clk`` began 31.2 ps from the tiles' mean). ``make -C flow
top-clock-report`` on the final database::

    6_final, clk, 2841 clock pins, extracted
    slow: insertion 413.9 to 487.1 ps, skew 50.4 ps
    typical: insertion 309.4 to 363.1 ps, skew 34.4 ps
    fast: insertion 248.9 to 293.1 ps, skew 29.3 ps
    6_final, axi_clk, 59 clock pins, extracted
    slow: insertion 410.8 to 464.6 ps, skew 1.5 ps

Layout figures: utilization 23.05%, SLVT 1.3% (552 of 42,616 cells),
channels 3.996 um, end margins 20.898 and 20.880 um.

Sign-off: SIGNOFF PASS, 28 checks. Setup +29.8 ps at SS, hold +10.4 ps at
FF, static drop VDD 1.52% and VSS 1.65% at 234.40 mW, ``clock_power_mw``
3.52 mW. The clock tree cells of the top's own power: 226 leaf buffers
(2.50 mW), 46 other tree buffers (0.57 mW), 194 dummy loads (0.11 mW), 29
delay buffers (0.17 mW) and 10 trunk buffers (0.16 mW), 505 cells and 3.52
mW together.

.. list-table::
   :header-rows: 1

   * - figure
     - r18 (release 1.0)
     - r25
   * - sign-off verdicts
     - tile and top SIGNOFF PASS
     - tile and top SIGNOFF PASS
   * - top setup at SS, hold at FF
     - +6.2 ps, +10.3 ps
     - +29.8 ps, +10.4 ps
   * - tile setup at SS, hold at FF
     - +6.90 ps, +6.11 ps
     - +4.16 ps, +7.45 ps
   * - block power (power virus, TT; target at most 245.63 mW)
     - 255.86 mW
     - 234.40 mW, 8.4% less
   * - nine trunk sinks before the ECO (target 10 ps)
     - 43.3 ps (SS), 36.9 ps (FF)
     - 4.9 ps (SS), 4.4 ps (FF)
   * - top ``clk`` skew at SS (target 75 ps)
     - 93.4 ps
     - 50.4 ps
   * - top static drop, VDD and VSS
     - 1.68%, 1.82%
     - 1.52%, 1.65%
   * - bench ``mixed``, groups per cycle
     - 0.934
     - 0.939
   * - bench forward latency, cycles
     - 15
     - 20

The issue readies now return one ``clk`` edge later after an AXI reset, and
the bench's reset model changed with them, so its traffic and figures
moved. The forward bound stays open (``signoff/pending``).

IR checks and views
-------------------

The IR checks passed (14:05 to 14:34)::

    ir-map:        PASSED: worst static drop 13.57 mV (1.939% of 0.700 V) on VSS in u_tile1, limit 2.50%
    ir-flat:       PASSED: worst static drop 12.83 mV (1.833% of 0.700 V) on VSS in u_tile3, limit 2.50%
    steady-power:  steady_window_mw 226.990, whole_run_mw 223.608 (99.73% of 260366 nets annotated), steady_to_whole 1.0151
    ir-virus:      PASSED: worst static drop 15.63 mV (2.233% of 0.700 V) on VSS in u_tile3, limit 3.00%
                   power 285.53 mW, 1.2181 times the power tables

This is the first full run in which ``make signoff`` made the steady-power
figure before ``ir-virus`` read it (window 211.5 to 3025.5 ns). The worst VDD
figures were 1.596% (``ir-flat``, ``u_tile2``) and 1.945% (``ir-virus``,
``u_tile2``). Against r18: 2.106%, 1.986% and 2.383%, at 255.9 and 307.0 mW.

The views step (14:34 to 14:36) passed its guard on the top's SDC, wrote
the top's LEF and Liberty, and its manifest reads ``PASSED: 50 views``, run
``make signoff started 2026-12-25 11:07 UTC``, commit d12a3be, with
``runs/signoff.csv`` as the only change to the checkout. The run ended at
14:36:35::

    make signoff FAILED in: top-checks (logs in build/logs/signoff)

``runs/signoff.csv`` holds this run's figures as sign-off's ``--record``
wrote them.

CI (``.ci/run`` in a fresh clone at d12a3be with an empty HOME, beside the
run at lower priority) passed in 19 min 31 s.

Not run or left open
--------------------

- The run is not a release, because its top checks failed (above).
- The mid-cycle split of R27 is not simulated with delays. The bench runs
  check the readies at the ports in zero-delay simulation.
