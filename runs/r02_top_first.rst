r02: first top placement on a temporary tile abstract
=====================================================

The top was synthesized with the tiles as hardened blocks and placed at the
real clock, on a LEF and Liberty written from an early placed tile. The run
stopped twice and missed setup on three outputs.

- ``place_macro`` stopped on the mirrored tiles::

    [ERROR MPL-0005] Couldn't align pin u_tile3/ret_data[255] from the
    RightWayOnGridOnly layer M5

  The tile had its north and south pins on M3 and M5. Under MY no x position
  puts both pin grids on the top's tracks, because the two grids would need
  offsets that differ by 6 nm modulo 12 nm. The abstract was patched to M3
  only for this run, and the tile's pin script now puts every north and south
  pin on M3 (commit ebf928a).

- Setup WNS was -80.9 ps on ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready``. The AXI readies were gated by the core reset
  synchronizer, which releases on a ``clk`` edge that can fall between two
  ``axi_clk`` edges, leaving 67.5 ps inside the block after the 840 ps budget.
  A third synchronizer on ``axi_clk`` now carries ``rst_n`` to the AXI readies
  (commit 0883505). In r04 the same outputs have +765.7 ps.

- With ``scan_en`` free in the flow, the enable net to 2,884 scan pins became a
  chain of 36 buffers and the flow's own WNS was -827.5 ps. The flow now gives
  ``scan_en`` and ``test_mode`` a setup exception in the flow alone (commit
  d2de40d), with its reason in the flow script. Sign-off holds both by case
  analysis, and hold on shift paths is still repaired.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - r02
     - r04
   * - setup WNS, sign-off constraints
     - -80.9 ps
     - +65.5 ps
   * - setup WNS, flow constraints
     - -827.5 ps
     - +65.5 ps
   * - hold WNS
     - -11.1 ps
     - -10.0 ps
