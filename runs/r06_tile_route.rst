r06: tile through detailed route
================================

The tile of r05 was taken through detailed routing, fill and the final
database in its own build folder (``make -C flow tile-route`` on an up-to-date
folder, six threads, 59 minutes of detailed routing, peak 12.2 GB). The target
has not been run from a clean checkout, and sign-off was not run on the
result.

Note added after r07: the hold figures below came from a report that
extracted parasitics in its own session, which annotated the slow corner only.
Read from the flow's SPEF for each corner, this layout gives setup -3.4 ps and
hold +1.3 ps, as sign-off's timing checks did (runs/r07_tile_signoff.rst).

The router converged with no marker (8,083, 699, 460, 18, 3, 0 violations by
pass), on 191,104 um of wire. Timing below is from extraction with the
committed SDC read afresh (commit 228ac2d).

.. list-table::
   :header-rows: 1

   * - figure
     - global route (r05, estimated wires)
     - final (extracted)
   * - setup WNS at SS / FF
     - +1.4 / +45.9 ps
     - +62.0 / +89.3 ps
   * - hold WNS at SS / FF
     - +22.8 / +8.0 ps
     - -20.3 / -20.3 ps (TNS -1.24 / -4.04 ns)
   * - insertion at SS, skew
     - 247.6 to 345.3 ps, 55.6 ps
     - 164.8 to 253.9 ps, 57.7 ps
   * - utilization
     - 53.1%
     - 53.1%

The platform's wire estimates are slower than extraction, so setup gained
60 ps from global route to the final layout while hold lost about 28 ps. Three
attempts at hold repair on the routed database failed and none is committed:
incremental global routing stopped on overflow (GRT-0116); with congestion
allowed, the detailed router met nets whose guides miss their pins and
crashed; with guides rebuilt in full it reached 273,444 violations in its
first pass and was stopped. The next run needs about 30 ps of hold margin at
the tree and global-route repairs, or a scripted ECO on the routed database.

Utilization stays above the 52% target, partly because the 128 bank-row clock
gates carry 384 BUFx12 buffers (about 1.2 points), so the tile must be
re-sized. The ASAP7 technology LEF has no antenna rules, so antenna repair does
nothing here. ``scripts/check_floorplan.py`` holds only at placement: on the
final database it counts fill and expects the register bands, which the flow
now removes before the tree.
