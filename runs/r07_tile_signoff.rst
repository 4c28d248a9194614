r07: re-sized tile, routed and through sign-off
===============================================

The tile was taken from synthesis to GDS with ``make -C flow tile-route`` at
commit 46a2bd6 plus the changes committed in 29f3c03 and 71d746e (names without
a bit index, shared tree hooks, margins), eight routing threads, 49 minutes of
detailed routing. The core was 375 rows (101.25 um) for 20% growth. Sign-off
then ran whole on the kept build (``signoff run signoff/vcn_tile.toml -D
results=...``), which took 24 minutes on three threads.

Before this run, the stage report had read hold -20.3 ps on r06. The report
extracted parasitics inside its own session, which annotated the slow corner
only; read from the flow's SPEF for each corner, r06 gives setup -3.4 ps and
hold +1.3 ps, as ``signoff --only timing`` did on it (commit 46a2bd6). The r06
record's hold figure is therefore a fault of the report, not of the layout.
The same sign-off run found 808 nets of r06 without parasitics, all on the
broadcast and scan buffers that the flow had named with a bit index.

Sign-off of r07 passed every check but three::

    OPEN  slack   fail setup/func/SS: -0.01145 ns, bcast_in[385] to issue_data[249]$_DFF_P_/D;
                  26 of 9419 endpoints miss, by 0.1247 ns in all
    OPEN  ir      fail drop/VDD: 1.4954 % (at most 0.5), 10.5 mV at place3327 (76.68, 5.13)
    OPEN  record  runs/signoff.csv has no row for vcn_tile

with hold +3.8 ps, 28.7 mW of power-virus power, routing, DRC (36 of 88
windows), LVS, equivalence, gate-level simulation and crossings passing. The
layout figures script gave 52.3% utilization against 52%.

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (corrected report)
     - r07
   * - core
     - 76.032 x 98.01 um
     - 76.032 x 101.25 um
   * - setup WNS at SS
     - -3.4 ps
     - -11.5 ps (TNS -125.5 ps)
   * - hold WNS at FF
     - +1.3 ps
     - +3.8 ps
   * - hold buffers
     - 2,183
     - 2,847
   * - utilization
     - 53.1%
     - 52.3%
   * - insertion and skew at SS
     - 165 to 254 ps, 58 ps
     - 233 to 324 ps, 50 ps
   * - VDD drop
     - not run (names)
     - 1.50%

Three causes were read from the reports. The port select bit (``bcast_in[385]``)
reaches 184 multiplexers across the tile's width, and repair had left 104 of
them on one BUFx24 at 174 ps. The VDD map has 2 to 3 mV over most of the tile
and 9 to 10.5 mV in the 5.3 um east of the last M5 strap, where the broadcast
output buffers drive the neighbouring tile, so the M1 and M2 rails carry the
current too far to a via stack. The utilization follows from 21% growth against
the 20% allowed. The next run (commit 86c8eee) caps fanout at 24 in the flow,
halves the M5 pitch to 2.7 um and sizes the core for 22% growth.
