r05: tile clock tree and global route
=====================================

``make -C flow tile-global-route`` at commit 88167a1, six threads, in a build
folder of its own. The tree is built from the north ``clk`` pin with BUFx12
buffers and clock wires estimated on M5. The SDC is read again after the tree,
and setup and hold are repaired there (HB delay cells allowed, SLVT for repair
only, 8 ps hold margin).

From the stage and clock reports::

    functional, slow: setup WNS 1.4 ps, TNS 0.0 ps, hold WNS 22.8 ps, TNS 0.0 ps
    functional, fast: setup WNS 45.9 ps, TNS 0.0 ps, hold WNS 8.0 ps, TNS 0.0 ps
    cells: 27183 standard cells without taps, 2183 hold buffers, 0.5% SLVT
    utilization: 3956 um2 with taps, 53.1% of 7452 um2
    slow: insertion 247.6 to 345.3 ps, skew 55.6 ps
    fast: insertion 143.0 to 201.6 ps, skew 35.9 ps

Global routing has no overflow after the layer adjustments of commit 8254034
(less capacity on M2 and M3, more on M5 and M6). Its usage is 47% on M2 and
50% on M3.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (r03)
     - global route (r05)
   * - setup WNS at SS
     - +6.8 ps
     - +1.4 ps
   * - hold WNS at FF
     - +0.2 ps
     - +8.0 ps
   * - cells
     - 23,910
     - 27,183
   * - utilization
     - 47.3%
     - 53.1%

The tree and its hold buffers (2,183) took utilization past the 52% that the
routed tile must meet, so the tile has to be re-sized or the hold buffering
reduced before sign-off. Insertion and skew are within 590 ps and 100 ps at
every corner. Detailed routing was running when this record was written and is
not part of it. All figures use estimated parasitics and are not sign-off
figures.
