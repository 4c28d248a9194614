r10: top through the clock trunk, routing and a first whole sign-off
====================================================================

The top was built from synthesis to GDS on the views of the r09 tile after its
ECO, with ``make -C flow top-route`` at commit 453149f (the trunk, the
straight data nets left out of repair, six threads), in a build folder of its
own. Its final report stopped on the flow's grid check (below), so the GDS was
merged from the final DEF by the flow's ``do-gds`` step with the tile's GDS
added (commit 2d3c3b0). Sign-off then ran whole at commit 2d3c3b0 with the
top's pending rows removed, eight threads.

A development run on the r06 tile's views, at the same trunk, had reached
detailed routing with no marker and shown that the top's tree and global route
are sound (no overflow after the layer adjustments, 0 router violations after
three optimization passes). Two earlier starts of r10 stopped in the tree stage:
25 delay buffers on ``axi_clk`` from a misread first step left its registers
119 ps late (commit 2ddfaa3), and hold repair at a 12 ps margin then buffered
1,036 lane result nets that run straight from a port to a tile pin and found
no room for them (commit 453149f).

The trunk reached the eight tile pins within 2.5 ps of each other (estimated),
and the spine's registers landed within 5 ps of the tiles' at both corners with
one delay buffer. After extraction the project's clock report reads::

    clk, slow: insertion 348.6 to 446.4 ps, skew 79.0 ps, latest u_tile4/clk (max tile register)
    clk, fast: insertion 211.8 to 275.4 ps, skew 52.6 ps
    axi_clk, slow: insertion 477.3 to 540.5 ps, skew 2.2 ps
    axi_clk, fast: insertion 287.8 to 325.6 ps, skew 2.2 ps

Both clocks are within their insertion (590 and 700 ps) and skew (100 ps)
limits, but ``axi_clk`` now arrives about 100 ps after ``clk`` at SS. The
balance was made on estimated wires, and extraction shortened the trunk's long
wires far more than the short ones of the 20 buffers on ``axi_clk``'s root.

Sign-off read SIGNOFF FAIL with 16 checks passed, among them routing (0
router violations), DRC (0 violations), clocks, constraints, exceptions,
macros, levels and goals, and setup +20.4 ps. Its misses, by cause:

- Trunk placed in the tiles' row halo: ten trunk buffers had no rails and no
  tap (placement taps, grid connected VDD and VSS, lvs opens, 8 trunk nets
  without parasitics), fixed in commit 2d3c3b0.
- Trunk nets named as their buffers: Yosys and Verilator refused the netlist,
  so equivalence, the RTL match, structure, crossings, gate-level simulation,
  power and IR and the project's scan flush of the top could not run; the
  nets end in ``_out`` since commit e2658ef.
- ``axi_clk`` late after extraction: hold from ``scan_in[71]`` into the AXI
  chain, -99.8 ps at SS and -69.8 ps at FF (33 and 311 endpoints), removal of
  ``u_core_axi_sync`` in shift mode (-209 ps at SS), and output hold from
  ``rst_n`` to ``s_axi_wready`` in shift mode (-6.6 ps at FF).
- Port buffers: 12,479 data ports meet a tile pin with no buffer, because the
  flow sets ``DONT_BUFFER_PORTS`` and the edge strips hold no cells.

The chain trace of the routed top passes (72 chains, the tiles' 580 flops each,
the spine's 404 and 405, the AXI chain 54). A corrected top, r11 (trunk in a
full-width row, nets renamed), was started from r10's placement and had not
finished when the session's results were recorded. Not run on r10: the IR
maps of the tile instances, which need the top's drop files.

Flat timing of r10 (``make flat-timing``) failed on the hold rows above and on
the 8 trunk nets' partial parasitics; setup is +33.5 ps at SS, the broadcast
into the far tiles +81.5 ps (``u_tile3``) and +95.3 ps (``u_tile7``), and lane
results into ``u_tile4`` miss hold by 5.4 ps at FF, where the tile views gave
+2 to +10 ps.
