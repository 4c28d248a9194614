Pordoi-VCN interface
====================

Pordoi-VCN takes groups of 32 elements of 64 bits with a 32-bit active mask
from two issue ports, packs the active elements and spreads them over the 32
lane positions, holds them in staging banks until the lanes take them, and
returns one result beat per group to the register file in the elements' source
positions. This note gives what is seen at the ports and registers, fully
enough to verify the block from. Element ``e`` of a 2048-bit bus is bits
``64e +: 64``, and its byte ``b`` is bits ``64e + 8b +: 8``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 937.5 ps
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, ``clk`` divided by two outside the block; every rising
       edge of ``axi_clk`` is a rising edge of ``clk``
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion
   * - ``axi_rst_n``
     - in
     - AXI reset, active low, asynchronous assertion

Both resets are synchronized inside the block. The two clocks are synchronous
and every path between them is timed.

Issue ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``iss0_valid``, ``iss1_valid``
     - in
     - a group is offered
   * - ``iss0_ready``, ``iss1_ready``
     - out
     - registered; at most one is high in any cycle
   * - ``iss0_mask[31:0]``, ``iss1_mask[31:0]``
     - in
     - active mask, bit ``e`` for element ``e``
   * - ``iss0_tag[7:0]``, ``iss1_tag[7:0]``
     - in
     - returned unchanged with the group's result
   * - ``iss0_data[2047:0]``, ``iss1_data[2047:0]``
     - in
     - the 32 elements

A group transfers in a cycle where ``valid`` and ``ready`` of one port are both
high. Ready never depends on a valid of the same cycle. Both readies are low
while a staging conflict holds the forward path, while the tag FIFO is full, and
while either reset is in effect.

The ready for a cycle is decided in the cycle before it, from the valids of
that deciding cycle. A port whose valid was low then gets no ready, so a port
that raises its valid waits at least one cycle for ready, and if neither port
was valid no port is ready. When both were valid the POLICY register decides.
Under round-robin arbitration (``PORT0_FIRST`` = 0) the ready goes to the port
that did not make the most recent transfer, counting a transfer in the deciding
cycle itself, and to port 0 if no transfer has happened since the core reset.
So with both ports valid every cycle, transfers alternate between the ports.
Under port 0 first (``PORT0_FIRST`` = 1) the ready goes to port 0 whenever
``iss0_valid`` was high in the deciding cycle. A port's valid may be
withdrawn before it is taken. Mask, tag and data may change while valid is
high, and a transfer takes those of its own cycle.

Function
--------

For a group with mask ``m``, let ``k`` be the number of active elements and the
rank of an active element the number of active elements below it. The group
gets a rotation offset ``r``:

- under round-robin rotation (``ROTATE`` = 1) ``r`` is the running offset,
  which then advances by ``k`` modulo 32, in acceptance order;
- under packed-only rotation (``ROTATE`` = 0) ``r`` is 0 and the running offset
  is left unchanged.

The running offset is 0 after a core reset. The active element of rank ``j`` is
delivered to lane position ``(j + r) mod 32``. The group's position set is
``{(r + j) mod 32 : j < k}``. Inactive elements reach no lane.

Lane operand ports
------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``lane_op_valid[31:0]``
     - out
     - registered; position ``p`` has an operand waiting
   * - ``lane_op_take[31:0]``
     - in
     - the lane is ready to take on position ``p``
   * - ``lane_op_data_a[2047:0]``
     - out
     - head entry of each position's staging bank
   * - ``lane_op_data_b[2047:0]``
     - out
     - the entry after the head
   * - ``lane_grp_valid``
     - out
     - registered; a group has been written to the staging banks
   * - ``lane_grp_positions[31:0]``
     - out
     - that group's position set

An operand transfers on position ``p`` in a cycle where ``lane_op_take[p]`` and
``lane_op_valid[p]`` are both high. ``lane_op_take`` is a ready and may be high
at any time. A take on a position without a valid operand does nothing. The
lanes can therefore drive it from a register.

The staging bank data reach the lanes through the read multiplexers with no
output register, and the internal read pointers follow the transfers one cycle
late. The lane must use ``lane_op_data_b[p]`` in the cycle after a transfer on
``p``, and ``lane_op_data_a[p]`` otherwise. Each position delivers its operands
in group order. ``lane_op_valid[p]`` is high in cycle ``t+1`` when the entries
written to bank ``p`` up to the end of cycle ``t``, less the transfers up to
and including cycle ``t``, are not zero.

Every group with ``k > 0`` sends one descriptor. ``lane_grp_valid`` is high for
one cycle with the group's position set, in the same cycle in which its
operands first show on ``lane_op_valid``. There is no ready on descriptors. A
group with ``k = 0`` sends no descriptor and writes no bank.

Lane result port
----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``lane_res_valid``
     - in
     - a result beat is offered
   * - ``lane_res_ready``
     - out
     - registered
   * - ``lane_res_data[2047:0]``
     - in
     - the result of position ``p`` in element ``p``

The lanes return exactly one beat for each descriptor, in descriptor order, as
a valid/ready stream. A beat may be offered from the cycle after its
descriptor, before all of the group's operands have been taken, and
``lane_res_valid`` may be withdrawn before it is taken. Only the positions in
that group's position set are used.

Return port
-----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ret_valid``
     - out
     - registered; a beat is presented
   * - ``ret_ready``
     - in
     - the register file takes a beat presented in the next cycle
   * - ``ret_mask[31:0]``, ``ret_tag[7:0]``
     - out
     - the group's mask and tag
   * - ``ret_port``
     - out
     - the issue port of the group (0 or 1)
   * - ``ret_data[2047:0]``
     - out
     - results in source positions

The return port has a ready latency of one cycle. ``ret_ready`` high in cycle
``t`` means that a beat presented with ``ret_valid`` high in cycle ``t+1`` is
taken at the end of ``t+1``. A beat that is not taken stays unchanged. Every
accepted group returns exactly one beat, in acceptance order over both ports,
groups with ``k = 0`` included. For an active element ``e`` of rank ``j``,
``ret_data`` element ``e`` is the result of position ``(j + r) mod 32`` from
the group's lane beat. Inactive elements, and every element of a ``k = 0``
group, return as zero.

Forward latency and the write grant
-----------------------------------

The forward path is a lockstep pipeline of eight stages, F0 (the issue
transfer) to F7 (the staging write). In a cycle where no staging conflict holds
it, every group moves one stage. While a conflict holds it, no group moves and
no issue port is ready. A group accepted in cycle ``a`` is therefore written at
the end of cycle ``a + 7 + h``, where ``h`` is the number of cycles it was held,
and its descriptor shows in cycle ``a + 8 + h``.

The hold is decided by the write grant, one cycle ahead. Let ``occ[p]`` be the
entries of bank ``p`` allocated and not yet freed, ``write[p]`` the bank writes
at the end of the current cycle, and ``take[p]`` the lane transfers of the
previous cycle. In each cycle the grant looks at the group ``G`` that will stand
at F7 in the next cycle (the F7 group while held, otherwise the F6 group).
``G`` fits when every position ``p`` of its set has
``occ[p] + write[p] - take[p] < STAGE_DEPTH``. If ``G`` fits it is written at
the end of the next cycle and ``occ`` counts it from then on. If it does not
fit and ``k > 0``, the next cycle is a hold cycle. The count is updated as
``occ[p] = occ[p] + write[p] - take[p]`` each cycle. An entry freed by a lane
transfer in cycle ``t`` can be written again at the end of cycle ``t + 2``.

The requirement bounds a group's time in the forward network to nine cycles.
Without holds the time is seven cycles, and each hold cycle adds one. A lane
that stops taking for long enough fills its bank and holds every group behind
it, so the bound is not met in wall-clock cycles whenever a conflict lasts more
than two cycles. This conflict with the throughput requirement is an open item
of the specification (see the plan, section Forward latency).

Tag FIFO
--------

The tag FIFO holds 32 groups from acceptance until their return beat is taken.
While it is full no issue port is ready. Full is reached when 32 groups have
been accepted and not yet returned.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both issue ports valid
     - one transfers per cycle, chosen by POLICY as above
   * - a lane transfer and a staging write on one bank in one cycle
     - both take effect; the written entry is visible from the next cycle,
       the transferred one is gone from the next cycle
   * - a take on an empty position
     - nothing happens
   * - tag FIFO full
     - both issue readies low until a return beat is taken
   * - AXI read and write of one register accepted in one cycle
     - the read returns the value before the write
   * - POLICY written in mid-traffic
     - ``PORT0_FIRST`` applies from the next arbitration decision, ``ROTATE``
       from the next group to leave F1; no group is split or dropped
   * - counter event and AXI read in one cycle
     - the read returns the count of events in the ``clk`` cycles that end
       before the ``axi_clk`` edge that accepts it

AXI4-Lite port
--------------

The port has a 12-bit address and 32-bit data on ``axi_clk``
(``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``,
``awprot`` and ``arprot`` ignored). Every response is OKAY. Registers are decoded on
address bits 11:2, so bits 1:0 are ignored. Unmapped addresses read as zero
and ignore writes. A write updates only the bytes whose ``wstrb``
bit is set. AW and W may arrive in either order or together. The write takes
effect at the edge that accepts the later of the two, and B is presented in
the next cycle. R is presented in the cycle after AR is accepted. Each ready is
registered. The AW and W readies stay low until the previous write's B
handshake has completed, and the AR ready until the previous read's R
handshake, so a read and a write can be outstanding together. Readies never
depend on a valid of the same cycle.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset value
     - cleared by
     - contents
   * - 0x000
     - POLICY
     - RW
     - 0x0000_0001
     - ``axi_rst_n``
     - bit 0 ``ROTATE`` (1 round robin, 0 packed only), bit 1
       ``PORT0_FIRST`` (1 port 0 first, 0 round robin); other bits read 0
   * - 0x004
     - GROUPS_PORT0
     - RO
     - 0
     - ``rst_n``
     - groups accepted on issue port 0
   * - 0x008
     - GROUPS_PORT1
     - RO
     - 0
     - ``rst_n``
     - groups accepted on issue port 1
   * - 0x00C
     - STALL_STAGING
     - RO
     - 0
     - ``rst_n``
     - ``clk`` cycles held by a staging conflict
   * - 0x010
     - STALL_TAG_FIFO
     - RO
     - 0
     - ``rst_n``
     - ``clk`` cycles in which an issue port was valid and no port was ready
       only because the tag FIFO was full. Cycles in which the AXI reset
       holds the issue readies are not counted.
   * - 0x014
     - PARAMS
     - RO
     - see contents
     - none
     - ``STAGE_DEPTH`` in bits 3:0, tag FIFO depth (32) in bits 15:8

The counters are 32 bits wide, count on ``clk`` and saturate at 0xFFFF_FFFF.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
     - clears
     - keeps
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - every group in flight, staging occupancy and pointers, tag FIFO,
       return path, running offset, counters
     - POLICY, AXI handshake state
   * - ``axi_rst_n`` alone
     - 4 ``axi_clk`` cycles
     - AXI handshake state, POLICY
     - traffic, counters
   * - both
     - the longer of the two
     - all of the above
     -

Each reset takes effect in its own clock domain asynchronously at its
assertion, and in the other domain at a clock edge of that domain. Each ends
on its own clock after its synchronizer. No port accepts a transfer while the
logic behind it is in reset:

- every ready output falls as soon as its own domain's reset is asserted
  (``rst_n`` for the issue readies and ``lane_res_ready``, ``axi_rst_n`` for
  the AXI readies), without waiting for a clock, so no transfer that the block
  accepts completes on the edge where that reset begins;
- the issue readies, ``lane_res_ready`` and every ``lane_op_valid`` stay low
  until the core reset has also released in every tile, from the fourth
  ``clk`` rising edge after ``rst_n`` rises;
- the AXI reset holds the issue readies from the ``clk`` rising edge that ends
  the cycle in which ``axi_rst_n`` falls, or from the next one when the fall
  comes within the block's internal reset delay of that edge. Until that edge
  they keep their value, and a transfer of that cycle completes at it. After
  an AXI reset alone they follow the arbitration rules again from the second
  ``clk`` edge after the second ``axi_clk`` rising edge that follows the rise
  of ``axi_rst_n``;
- the core reset holds the AXI readies in the same way from the ``axi_clk``
  rising edge that ends the cycle in which ``rst_n`` falls. A read accepted at
  that edge returns the counts from before the reset, because the counters
  clear at the third ``clk`` edge after ``rst_n`` falls, and a write
  accepted there takes effect and gets its B;
- the AXI readies rise no earlier than the third ``axi_clk`` rising edge after
  ``axi_rst_n`` rises and the fourth after ``rst_n`` rises.

``ret_valid``, ``lane_op_valid`` and ``lane_grp_valid`` clear at the first
``clk`` edge after ``rst_n`` falls, so a beat, operand or descriptor presented
in that cycle can still transfer at that edge. Groups in flight at a core
reset are dropped without a return beat. An operand or return beat that is not
taken when a core reset begins is lost.
Data outputs (``lane_op_data_a``, ``lane_op_data_b``, ``ret_data``) carry no
meaning while their valid is low and are not reset.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - scan shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - bypasses both reset synchronizers
   * - ``scan_in[71:0]``
     - in
     - chain inputs; chain ``8K + J`` is chain ``J`` of tile ``K``, chains 64
       to 71 are the spine's
   * - ``scan_out[71:0]``
     - out
     - chain outputs; every chain inverts, because the kit's scan flops have
       only an inverted output

Both test inputs must be low in functional operation.
