Pordoi-VCN integration notes
============================

Pordoi-VCN is delivered as one hard block, ``vcn``, with eight hardened
``vcn_tile`` instances and the shared control inside. These notes list what the
chip has to provide around it. The ports and registers are specified in the
interface note (Pordoi-VCN interface).

Clocks
------

- ``clk`` is the core clock at 937.5 ps. ``axi_clk`` is ``clk`` divided by two
  outside the block and must arrive phase aligned, so that every rising edge of
  ``axi_clk`` is a rising edge of ``clk``. The block times every path between
  the two and contains no synchronizer between them.
- Both clock pins sit at the spine on the north edge. The block's insertion
  delay from each pin to its flops is held to 590 ps on ``clk`` and 700 ps on
  ``axi_clk``, to match the register file and the lanes, with skew within
  100 ps.
- In scan shift both pins are driven at 10 ns.

Resets
------

- ``rst_n`` and ``axi_rst_n`` are active low and may be asserted
  asynchronously. Each is synchronized inside the block.
- The minimum assertion is 8 ``clk`` cycles for ``rst_n`` and 4 ``axi_clk``
  cycles for ``axi_rst_n``. The issue ports, the lane result port and the lane
  operands become available four ``clk`` cycles after ``rst_n`` rises.
- A core reset drops every group in flight without a return beat. The
  register file must not expect results of groups issued before it.

Port timing
-----------

Port budgets are stated as time outside the block, from the mean clock arrival
at the block's port registers.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
   * - issue ports and return port
     - 340 ps
     - 380 ps
   * - lane ports
     - 470 ps
     - 470 ps
   * - AXI4-Lite
     - 840 ps on 1875 ps
     - 840 ps on 1875 ps

Every output leaves from a register, except ``lane_op_data_a`` and
``lane_op_data_b``, which come from the staging bank flops through the read
multiplexers. The lanes can drive ``lane_op_take`` from a register, because a
take without a valid operand does nothing. The lane must use
``lane_op_data_b`` in the cycle after a transfer and ``lane_op_data_a``
otherwise.

The return port has a ready latency of one cycle. ``ret_ready`` is sampled by a
register in the spine before it moves the return path.

Pins and floorplan
------------------

- The block is one row, west to east ``u_tile3`` to ``u_tile0``, the spine,
  then ``u_tile4`` to ``u_tile7``. Register-file pins (issue in, return out)
  are on the north edge above the tile that carries their byte, and lane pins
  on the south edge below it. Byte ``K`` of every element is carried by
  ``u_tileK``.
- Clock, reset, AXI4-Lite and test pins are on the north edge over the spine.
  The lane control pins (``lane_op_valid``, ``lane_op_take``,
  ``lane_grp_*``, ``lane_res_valid``, ``lane_res_ready``) are on the south edge
  over the spine.
- Signals use M1 to M7. M8 and M9 carry only power.

Power
-----

The block is fed from a VDD and VSS bump array on a 50 um grid fixed to the
die origin, 20 um pads, with whole columns alternating between VDD and VSS.
The block's M9 straps run under its own bump columns. The static drop limit is
3% per rail at 1.2 times the power-virus average power, shared as 0.5% inside
the tile and 2.0% at the top at 1.0 times the power-virus power.

Test
----

- ``scan_en`` is the shift enable and the test enable of every clock gate.
  ``test_mode`` bypasses the reset synchronizers in capture. Both must be low in
  functional operation.
- There are 72 chains. Chain ``8K + J`` is chain ``J`` of ``u_tileK`` and
  chains 64 to 71 are the spine's, with the AXI-domain flops on chains of their
  own. Every chain inverts, because the kit's scan flops have only an inverted
  output.
- ``make scan-tile`` and ``make scan-top`` trace the chains of the final
  netlists and write the chain lists (chain, position, instance, clock domain,
  parity) to ``build/scan/vcn_tile/scan_chains.txt`` and
  ``build/scan/vcn/scan_chains.txt``, then shift a stream through every chain
  in simulation. The tile has eight chains of 580 flops (run r09). Each tile's
  scan ports sit over that tile on the north edge.
