r09: tile with the M5 grid, fanout cap and hold ECO
===================================================

The tile was built from synthesis to GDS with ``make -C flow tile-route`` at
commit 86c8eee (M5 straps every 2.7 um, ``set_max_fanout 24`` in the flow, 381
rows), eight routing threads, then taken through ``make -C flow tile-eco`` at
commit fee19f5. Run r08, with the fanout cap and the new size but the old grid,
was stopped in detailed routing once r07's drop map showed that the grid had
to change, and gave no figures.

Before the ECO, the stage report and sign-off read::

    functional, slow: setup WNS 6.4 ps, TNS 0.0 ps, hold WNS 24.6 ps, TNS 0.0 ps
    functional, fast: setup WNS 50.3 ps, TNS 0.0 ps, hold WNS -1.1 ps, TNS -5.6 ps
    fail hold/func/FF: -9.6e-05 ns (at least 0), lane_res_data[119] to result_data[119]$_DFF_P_/D;
         1 of 9419 endpoints miss

The capture side of that path ends on a clock leaf buffer with 53 ps of delay
into six result flops. The ECO swaps the leaf buffers of every flop under 3 ps
of hold slack at FF to their SLVT twins, which keep the footprint, pins and
wires, so the final report and GDS are only written again::

    [INFO FLW-0991] 11 clock leaf buffers drive flops with hold slack under 3 ps
    [INFO FLW-0994] After 11 swaps: setup 6.4 ps at SS, hold 2.1 ps at FF

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r09 before the ECO
     - r09 after the ECO (sign-off)
   * - setup WNS at SS
     - -11.5 ps
     - +6.4 ps
     - +6.35 ps
   * - hold WNS at FF
     - +3.8 ps
     - -0.1 ps (sign-off), -1.1 ps (stage report)
     - +2.70 ps
   * - utilization with taps (without)
     - 52.3% (51.8%)
     - 52.02% (51.52%)
     - 52.02% (51.52%)
   * - insertion and skew at SS
     - 233 to 324 ps, 50 ps
     - 230 to 331 ps, 63 ps
     - same
   * - hold buffers, SLVT share
     - 2,847, 0.6%
     - 3,056, 0.7%
     - 3,056, 0.7%
   * - power-virus power
     - 28.7 mW
     - 28.9 mW
     - 28.9 mW

Sign-off of the tile after the ECO (commit fee19f5 with the pending rows
removed) reads SIGNOFF PASS, with 26 checks passed, 0.486% of drop on VDD
(3.4 mV), 28.9 mW of power-virus power, 0 DRC violations in 36 of 88 windows
and clock latency 276 ps with 59 ps of skew at SS. With the M5 pitch halved the
drop fell from 1.50% to 0.49%. The fanout cap took the port select bit from one
BUFx24 to a tree, and setup gained 17.9 ps.

Utilization stays 0.02 points over the 52% target, as sign-off's utilisation
figure counts it (taps included). It is listed in signoff/pending after three
sizings (53.1%, 52.3%, 52.02%). The next run of the tile would add one pair of
rows.
