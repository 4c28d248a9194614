Pordoi-VCN plan
===============

Pordoi-VCN is the compaction and rebalancing network of one vector core. Each
cycle it can accept one group of 32 elements of 64 bits, with a 32-bit active
mask, from one of two issue ports. Shared control computes prefix popcounts of
the mask and turns them into settings for a 32-port Benes network. The
inverse-butterfly half packs the active elements to the low positions and the
butterfly half rotates them by a running offset, so that every lane position
gets an equal share over time. The packed elements wait in per-position
staging banks until the lane takes them. Lane results come back one beat per
group and pass through the same network in reverse, which puts each result in
its element's source position.

This document is the specification. The ports, registers and handshakes are
given in the interface note (Pordoi-VCN interface), which is part of it.

Requirements
------------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock ``clk``
     - 1.067 GHz (937.5 ps)
   * - AXI4-Lite clock ``axi_clk``
     - 533 MHz, ``clk`` divided by two outside the block, synchronous
   * - scan shift
     - 100 MHz on both clock ports
   * - uncertainty
     - 30 ps setup, 8 ps hold
   * - setup corner
     - SS, 0.63 V, 100 C, with 5% OCV; hold at SS and FF
   * - register-file ports
     - inputs 340 ps, outputs 380 ps outside the block
   * - lane ports
     - 470 ps each way
   * - AXI4-Lite
     - 840 ps each way on 1875 ps
   * - clock insertion
     - at most 590 ps on ``clk`` and 700 ps on ``axi_clk`` from the block pin
       to every flop, skew within 100 ps
   * - utilization
     - 52% in each tile, channels no wider than 10 um
   * - threshold voltage
     - SLVT at most 25% of cells
   * - static IR drop
     - 3% per rail at 1.2 times the power-virus power, in every tile instance
   * - throughput
     - at least 0.9 groups per cycle in the mixed-sparsity run
   * - forward latency
     - a group leaves the forward network within nine cycles of entering

The bandwidth in each direction is 32 x 64 bits x 1.067 GHz = 2.18 Tb/s,
less the cycles lost to staging conflicts.

Levels and floorplan
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - top
     - ``vcn``
     - ``u_ctrl`` (``vcn_ctrl``, flat, in the spine), ``u_tile0`` to
       ``u_tile7``, the top clock trunk
   * - tile
     - ``vcn_tile``
     - one byte of every element, hardened once and placed eight times

Tile ``u_tileK`` carries byte ``K`` of every element. The block is one row:
``u_tile3 u_tile2 u_tile1 u_tile0``, the spine, then
``u_tile4 u_tile5 u_tile6 u_tile7`` from west to east. The four west tiles are
placed MY, so every tile takes the broadcast on its spine-facing edge.

Network function
----------------

Positions are numbered 0 to 31. For a group with mask ``m``, ``k`` is the
number of active elements, and the rank of an active element is the number of
active elements below it. The active element of rank ``j`` goes to lane
position ``(j + r) mod 32``, where ``r`` is the group's rotation offset (see the
interface note for the offset rules). The group's position set is
``{(r + j) mod 32 : j < k}``.

Benes network
~~~~~~~~~~~~~

The network has nine stages of sixteen switches. Stage ``s`` has distance
``d = 1, 2, 4, 8, 16, 8, 4, 2, 1`` for ``s = 1 .. 9``. Switch ``i`` joins
positions ``lo = (i div d) * 2d + (i mod d)`` and ``hi = lo + d``. Setting bit
``(s - 1) * 16 + i`` exchanges the two when it is 1. The forward path applies
stages 1 to 9, and the return path applies stages 9 to 1 with the same bits,
which gives the inverse permutation.

Stages 1 to 5 form the inverse butterfly, which compacts, and stages 5 to 9 the
butterfly, which rotates. The two middle stages are merged, so stage 5 carries
the exclusive OR of the compaction bit ``c`` and the rotation bit ``q``.

Compaction settings
~~~~~~~~~~~~~~~~~~~

After compaction stage ``s`` (half-block size ``h = 2^(s-1)``), the active
elements of each block of ``2h`` positions hold consecutive ranks, and each sits
at the position whose low ``s`` bits equal the low bits of its rank. For switch
``i`` of stage ``s`` let ``B = i div h`` and ``o = i mod h``. Then

- ``base_L`` is the popcount of ``m[0 .. 2hB-1]``, ``c_L`` of
  ``m[2hB .. 2hB+h-1]`` and ``c_U`` of ``m[2hB+h .. 2hB+2h-1]``, and
  ``base_U = base_L + c_L``;
- ``t_L = (o - base_L) mod h``, the lower input is active when ``t_L < c_L``,
  and its rank is ``j_L = base_L + t_L``;
- ``t_U = (o - base_U) mod h``, the upper input is active when ``t_U < c_U``,
  and its rank is ``j_U = base_U + t_U``;
- ``c = bit (s-1) of j_L`` when the lower input is active, otherwise
  ``c = NOT bit (s-1) of j_U`` when the upper input is active.

When both inputs are active the two rules agree, because the two ranks differ
by exactly ``h``. When neither is active the switch carries only inactive
elements, and it keeps the setting it had for the previous group through the
same generator (0 after reset), as in normal traffic. After stages 1 to 5 the
element of rank ``j`` is at position ``j``.

Rotation settings
~~~~~~~~~~~~~~~~~

Stage ``s = 9 - m'`` of the butterfly sets bit ``m'`` of the position. Its
switch with lower position ``x`` exchanges when
``r[m'] XOR ((x mod 2^m') + (r mod 2^m') >= 2^m')``. The rotation settings
depend on ``r`` alone, and all sixteen switches of stage 9 follow ``r[0]``.

Pipeline
--------

Forward path
~~~~~~~~~~~~

Without a staging conflict the forward path moves one stage per cycle. A
conflict holds every stage, from the port registers to the staging write, for
as long as it lasts.

.. list-table::
   :header-rows: 1

   * - cycle
     - spine
     - tile
   * - F0
     - issue transfer on the ready port; mask, tag and port captured
     - the ready port's bytes captured into the input register
   * - F1
     - prefix popcounts, rotation offset applied, position set formed, tag
       FIFO entry written
     - delay
   * - F2
     - compaction and rotation settings computed
     - delay
   * - F3
     - settings and control registered into the broadcast
     - delay; settings captured at the spine-facing edge
   * - F4
     - position set carried
     - Benes stages 1 to 3, registered
   * - F5
     - position set carried
     - Benes stages 4 to 6, registered
   * - F6
     - write grant decided for the group entering F7
     - Benes stages 7 to 9, registered
   * - F7
     - descriptor registered; lane valid counts the group from the next cycle
     - staging write

Acceptance to staging write takes seven cycles. The spare two cycles of the
nine allowed leave room for a fourth Benes register should the wide stages
need it.

Return path
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - spine
     - tile
   * - R0
     - lane result transfer, or a zero beat for a group with no active
       element; return settings and mask of the head group on the broadcast
     - lane bytes, settings and mask captured
   * - R1
     - beat tracked
     - Benes stages 9 to 7, registered
   * - R2
     - beat tracked
     - Benes stages 6 to 4, registered
   * - R3
     - beat tracked
     - Benes stages 3 to 1, inactive elements forced to zero, registered
   * - R4
     - ``ret_valid``, mask, tag and port presented
     - ``ret_data`` presented

The whole return path moves together and holds while a presented beat is not
taken. Because the return port has a ready latency of one, the spine knows a
cycle ahead whether the path will move, so ``lane_res_ready`` and the return
move bit can both come from registers.

Broadcast
~~~~~~~~~

The spine drives 388 broadcast bits from registers. Each tile takes them on
its spine-facing edge and drives them out of its far edge through buffers
only, so every tile receives the same bits in the same cycle.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - use in the tile
   * - forward settings
     - 144
     - captured at the edge at the end of F3, then delayed with the data
   * - return settings
     - 144
     - captured at the edge in R0, then delayed with the data
   * - return mask
     - 32
     - captured at the edge in R0
   * - staging write enables
     - 32
     - same cycle, one bank write enable per position in F7
   * - lane takes
     - 32
     - same cycle, advance the read pointers
   * - hold
     - 1
     - same cycle, enable of every forward clock gate
   * - port select
     - 1
     - same cycle, input register multiplexer
   * - return move
     - 1
     - same cycle, enable of every return clock gate
   * - reset
     - 1
     - same cycle, synchronous reset of the tile's pointers

The hold bit is the tightest use: from its spine register through the spine,
up to three tiles of feedthrough and into the clock gates of the far tile, in
one cycle.

Staging banks and the write grant
---------------------------------

Each tile has one staging bank per position, ``STAGE_DEPTH`` entries of one
byte with one write port and two read ports, behind one wrapper module. The
write pointer advances on the bank's write enable and the read pointer on the
broadcast take. Read port A gives the head entry and read port B the entry
after it. The tiles load their read pointers from the take broadcast in the
cycle it arrives, so they lag the spine by one cycle. The lane operand outputs
come from the bank flops through the read multiplexers with no output
register, because a registered output would add a second cycle of lag that
two read ports cannot hide. In the cycle after a transfer the lane uses read
port B, and otherwise port A.

The write grant is the one-cycle loop of the spine. It keeps, for every
position, the count of entries allocated and not yet freed. Each cycle it
takes that count, the writes at the end of this cycle and the registered lane
transfers of the previous cycle, and the position set of the group that will
stand at F7 in the next cycle. It grants the write when every position in the
set will have a free entry, and registers the write enables, the new count and
the hold bit together. The inverse of the grant is the hold bit, which also
clears the issue readies. A bank entry freed by a transfer in cycle ``t`` is
written again at the end of cycle ``t + 2`` at the earliest, so three entries
sustain one dense group per cycle while the lanes take every cycle. A full bank
holds the whole group, so throughput depends on how the lanes stall.

During reset the grant is forced on, so the forward clock gates stay open and
the synchronous reset reaches every stage.

Tag FIFO and return control
---------------------------

The tag FIFO has 32 entries of mask, rotation, tag and port, written in F1 and
removed when the return beat is taken. Its count includes groups accepted and
not yet returned, and a full count holds acceptance. The return control reads
entries in order into a second settings generator that runs ahead of the lane
results, so the head beat's settings are on the broadcast before
``lane_res_ready`` is raised. A group with no active element gets a zero beat
inserted in its place in the return order.

Policy and counters
-------------------

The AXI4-Lite port reads and writes the policy register, which lives in the
AXI domain, and reads the counters, which count on ``clk`` in the spine. Every
``axi_clk`` edge is a ``clk`` edge, so the read path is an ordinary timed
path with no synchronizer. The register map is in the interface note.

Clocking
--------

``clk`` and ``axi_clk`` enter at the spine on the north edge. The AXI clock is
divided outside the block and arrives phase aligned, so the two are
synchronous. No clock is generated inside the block. The top trunk runs in a
clock strip along the north edge and feeds the spine and the ``clk`` pin of
every tile on its north edge. Each tile builds its own tree from that pin.
Clock gates are ICG cells behind one wrapper, with their test enable on
``scan_en``.

The trunk is a balanced tree of BUFx12 fixed in one row of the clock strip: a
root at the die's centre, a half buffer midway to each side, a side buffer at
the mean of each side's four tile pins and a pair buffer between the two pins
of each pair. The mirrored tiles' ``clk`` pins lie within 18 nm of the mirror
image of the others' about the centre, so every pin is reached over the same
three buffers after the root and about 314 um of wire. The row is the lowest
full-width row of the strip in which no trunk buffer covers a tap cell, so no
buffer is pushed off its place. The spine's registers hang on a tap that abuts
the root on its output side. Its input loads the root net at the driver, which
delays both sides alike. The spine's tree and ``axi_clk``'s tree are built by
the tree builder, and each is delayed at its root by BUFx12 as long as one
more buffer brings the worse of the slow and fast corners nearer the mean
arrival at the tiles' registers.

The trunk's nine nets are routed along the strip on M6 under a non-default
rule, 0.160 um wide and 0.096 um apart, with M5 and M7 for the drops to their
pins. The width is five times a signal wire's, because the kit's width table
allows nothing between 0.032 and 0.160 um on M6 and M7 and the deck rejects
even multiples of the minimum width. Global routing holds the five nets that
drive buffers to the clock layer range M5 to M7. It takes the four pair nets,
whose loads are the tiles' clock pins, for leaf nets and routes them with the
signals, so after global routing they are made again and routed alone on M5
to M7. The strip's one M6 strap pair (y 114.85 to 115.52 um) stays clear of
the trunk. At the rule's width a pin's 314 um of wire comes to about 0.75
kOhm, against 3.7 kOhm at the default width and 2 to 3.7 kOhm a net on M2 to
M4 up to run r18, so the trunk's delay is mostly its buffers. The tiles' path
and the spine's tree and delay buffers are then all cells and scale alike from
SS to FF, which lets the tap sit at the root. Up to run r18, on narrow wires,
the tap had to share the west side's net and wire instead, and a tap at the
root left the spine 22 ps late at SS and 8 ps early at FF.

The delays at the spine's root are set on placement estimates, which take
every clock wire as M5 of the default width. The trunk on wide M6 is faster
than that, so after routing the spine came out late against the tile pins,
whose own spread the rule keeps small. In run r20 the estimate put the spine
4.6 ps (SS) and 11.6 ps (FF) before the tiles' registers, and the routed,
extracted top put it 33.9 and 19.7 ps after them, with the same trunk and the
same tile views at both stages. The spine's target is therefore moved earlier
by that difference less 5 ps (33.5 ps at SS and 26.3 ps at FF), so
that the spine is aimed slightly late: the trunk ECO can speed a late spine
up but cannot slow an early one. ``axi_clk``'s registers are timed against
the spine's and share its target. The number of delay buffers follows from
the tile views' insertion. The routed top gets a trunk ECO as a trim. The spine counts as a ninth sink, at its registers' mean arrival less
the tile's insertion, and buffers between the sinks and the root are swapped
to their SLVT twins while that brings the nine nearer their mean, summed over
SS and FF. The twins have the same footprint and pins, so no wire changes, and
the ECO's log names every swap.

The port budgets count from the mean clock arrival at the level's registers.
Sign-off takes that mean over the registers it sees, which at the top are the
spine's, and the flat timing takes it over every register, the tiles'
included. The trunk ECO keeps the spine at the tiles' mean, so the two
references agree to within the ECO's spread.

Inside the tile the clock passes eleven stage gates (the forward and return
stages, 256 to 432 flops each) and 128 bank entry gates (eight flops each),
and 128 bank pointer flops are ungated. The tree builder builds the root's
tree and the eleven stage gates' trees from BUFx4 to BUFx12, with leaf
clusters of up to 24 flops within 40 um and no dummy loads. The bank gates'
nets get no tree: each gate drives its eight flops directly, over about 3 um
of wire. Their delay is then the gate's own, so the bank flops would be about
110 ps early on the root's gate tree and 45 ps late on the leaves beside the
pointer flops (placement estimates at SS). Each bank gate is therefore hung
on the nearest net one level above those leaves, a buffer delay earlier.

The builder balances each stage gate's tree in itself but takes the gate's
clock pin as a sink of the root's tree, so the stage flops' mean arrivals
spread from 295 ps (``benes3``) to 319 ps (``benes1``) at SS, while the bank
and pointer flops span 317 to 348 ps. Once the bank gates are moved, each
stage gate gets BUFx2 delay buffers in front of its clock pin, one at a time. A
buffer stays if it leaves the gate's flops' mean arrival, at the worse of SS
and FF, no more than 2 ps further from the middle of the bank and pointer
flops' span than before. One buffer with its wire to the gate adds about 20
to 25 ps at SS, so a gate within about half that of the middle gets none.
Near ties go to the later side, because a stage clocked well before the
stage that it feeds needs hold buffers on every path between them. The
counts are set gate by gate, not along the pipeline (review row R21).
Release 1.0's tree gave every bank net a root buffer and two branch buffers
of BUFx12 and balanced the banks by delay buffers and dummy loads, which put
19% of the tile's power-virus power in clock tree cells (5.59 mW of 28.87 mW,
run r18).

Clock nets above the flops are routed under a rule of double spacing on the
platform's clock layers (M4 to M6), so that the routed tree stays near the
built one, which is estimated on M5. They keep the default width, because
the kit's width tables allow nothing between 0.024 and 0.120 um on M4 and M5,
and a double-width rule left the detailed router with RECTONLY violations. In r18 routing added
20 ps to the built skew (47.6 ps after the tree, 67.4 ps routed, at SS).

Resets
------

Each reset has a two-stage synchronizer in the spine, asserted asynchronously
and released on its own clock. Every other flop resets synchronously, because
no ASAP7 scan flop has an asynchronous reset. The core reset reaches the tiles
as a broadcast bit two register stages after the synchronizer output. A local
copy delayed by the same stages keeps the issue readies, ``lane_res_ready`` and
``lane_op_valid`` low until it has released, so the first transfer after reset
meets tiles that are already running. Each ready output is also ANDed with its
own domain's synchronizer output, which asserts without a clock, so no transfer
completes on the edge where a reset begins. That reset-to-output path has a
delay bound with a written reason in the constraints.

The other domain's reset reaches a side's readies only through a copy
registered on that side's clock: the AXI reset on ``clk`` for the issue side,
the core reset on ``axi_clk`` for the AXI side. Gated without a clock, a ready
and the registers behind an accept (the F1 stage, the tag FIFO count, the AXI
response flops) would see the fall at different times in the cycle, and the
agent outside samples the ready later still, so a transfer could be taken on
one side of the port and not on the other. With the copy, the readies and
every register see the transfer of the cycle in which the reset falls at the
same edge. The issue side's copy also sets the arbiter's block and removes the
STALL_TAG_FIFO event while it holds, and it releases one ``clk`` edge after
the AXI synchronizer, which gives the release edge of the interface note. The
counters clear from the broadcast stage, at the third ``clk`` edge after
``rst_n`` falls, so a read that the AXI side accepts on its last edge before
the hold returns the counts from before the reset. Each copy samples an
asynchronous fall and can go metastable when the fall lands on its edge. It
then has the rest of the period to settle before the readies' receivers and
the registers behind them sample it.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The core reset must last until the tiles have seen the broadcast reset at a
clock edge. The synchronizer output asserts at once, the broadcast reset
follows two edges later and the tiles act on the third edge, so three ``clk``
cycles are the least. We specify eight, which leaves margin for the random
phase of the reset against the clock. The AXI reset acts on the AXI flops at
the first ``axi_clk`` edge after assertion, and we specify four ``axi_clk``
cycles. Both figures are tested at exactly that length.

What each reset clears is listed in the interface note. A core reset alone
keeps the policy register. An AXI reset alone returns the AXI handshake and
the policy register to their defaults and leaves traffic running.

Test
----

All flops are scan flops except the synchronizer stages. Each tile has eight
chains balanced to within one flop, and the spine has eight, with the AXI-domain
flops on chains of their own. ``test_mode`` bypasses the reset synchronizers.
The kit's scan flops have only an inverted output, so every chain inverts.

Forward latency
---------------

The requirement bounds a group's time in the forward network to nine cycles,
with its mask's settings path included. Without holds the time is seven
cycles, and a staging conflict adds exactly the cycles it holds the path, so a
conflict longer than two cycles breaks the bound in wall-clock cycles. The
mixed run's longest time (``FIGURE max_forward_cycles``) is 22 cycles in the
reference model at depth 4, worst of eight seeds.

Meeting the bound needs staging entries reserved at acceptance, so that a
group that cannot get its entries waits at the issue port. We modelled a
credit count per position and a registered issue ready decided from it (run
r14). The F1 group and the group transferring in the deciding cycle have no
position set yet, so each counts as one entry at every position. A credit
used by a group accepted in cycle ``a`` can admit another group in ``a + 10``
at the earliest. Every group then takes seven cycles, but throughput falls
short.

.. list-table:: Forward rules in the reference model, eight seeds (runs r14 and r19)
   :header-rows: 1

   * - rule
     - depth
     - mixed, mean (lowest seed)
     - stress20, mean
     - longest forward time
   * - write grant at F7 (design)
     - 4
     - 0.9373 (0.9306)
     - 0.7775
     - 22
   * - credits, round robin
     - 4
     - 0.4819 (0.4796)
     - 0.4079
     - 7
   * - credits, start where credits are free
     - 4
     - 0.4821 (0.4795)
     - 0.4083
     - 7
   * - credits, start where credits are free
     - 6
     - 0.7227 (0.7188)
     - 0.6027
     - 7
   * - credits for the offered mask, returned on the lane transfer
     - 4
     - 0.6402 (0.6356)
     - 0.5010
     - 7
   * - credits for the offered mask, returned on the lane transfer
     - 6
     - 0.8690 (0.8624)
     - 0.6989
     - 7

A mixed group uses half the positions on average, so 0.9 groups per cycle
keeps about 4.5 credits of every position in the ten-cycle loop, and the
ready must keep up to three more free for the groups whose counts it cannot
know. No depth from 2 to 6 provides both. Choosing the start where credits
are free does not help, because the admitted group may be dense.

A fourth rule removes both losses (run r19). The ready for the next cycle is
decided from the mask that the other port offers now, with its start taken
from an issue offset that advances at each ready, so every admitted group is
counted at its own positions. A lane transfer frees its credit in the same
cycle, and the loop shrinks to nine cycles. The port that transfers in the
deciding cycle gets no ready for the next one, and a mask must not change
while its valid stays high. Every group still takes seven cycles, but a mixed
group keeps 0.45 x 9 = 4.05 credits of every position busy at 0.9 groups per
cycle, which depth 4 cannot hold even with lanes that never stall. The model
gives 0.6402 at depth 4 and 0.8690 at depth 6. Its ready path from the issue
mask pins, with a 32-bit popcount, was estimated at 608 ps of LVT cells
against about 545 ps left after the input delay. We keep the requirement's
wording and the 0.9 figure, and list the bound as an open item with its best
figures: 7 cycles at 0.8690 groups per cycle at depth 6, or 0.9373 groups per
cycle at 22 cycles with the write grant. The testbench asserts that every
group is written seven cycles after acceptance plus the cycles it was held.

Workloads
---------

Mixed-sparsity run
~~~~~~~~~~~~~~~~~~

Both issue ports are valid every cycle. The number of active elements of each
group is drawn uniform over 0 to 32, and their positions uniformly at random.
Lane ``L`` owns positions ``2L`` and ``2L+1``. Each of the sixteen lanes is a
two-state chain evaluated every cycle: a running lane stalls with probability
1/18, and a stalled lane resumes with probability 1/2, which gives stalls in
10% of cycles with a mean length of two cycles. A stalled lane holds
``lane_op_take`` low on both its positions, and a running lane holds it high.
The result beat of a group becomes due a uniform 2 to 10 cycles after the last
operand of the group was transferred, and beats are offered in descriptor
order. ``ret_ready`` is always high. Throughput is groups accepted over cycles,
across at least 5,000 groups after 200 groups of warm-up, printed as
``FIGURE mixed_groups_per_cycle``. This lane model is an assumption about the
lanes, which lie outside the block.

The information run ``stress20`` is the same with stalls in 20% of cycles (a
running lane stalls with probability 1/8) and 20% of groups in stretches of
eight fully dense groups. It prints its throughput with no bound, so that the
sensitivity stays visible.

Power virus
~~~~~~~~~~~

The power virus keeps both networks busy every cycle. The lanes take every
operand as soon as it is valid, return each beat two cycles after its last
operand, ``ret_ready`` is always high and the data are random. The masks follow
a fixed sequence near 16 active elements that makes as many switches as
possible flip in both networks every cycle. The bench prints the flips it
achieved per cycle (``FIGURE switch_flips_per_cycle``). Switches that carry only
inactive elements keep their previous setting, as in normal traffic, and no
logic exists only to raise power.

The reference model searched the mask sequences. The bench sends one opening
group ``0000003f`` after reset, which sets the running offset to 6, and then
repeats the eight masks ``aedbb5f4 5425cc10 ab7b99db 5425cc10 aedbb5f4
5425cc10 ab7b99de 5425cc10`` (21 and 11 active elements in turn). Both
generators see the same group order, so both networks flip alike.

.. list-table::
   :header-rows: 1

   * - switch flips per group, one network
     - value
   * - reached by the sequence above
     - 107 (214 per cycle in both networks)
   * - best two-mask alternation
     - 101
   * - bound over every mask sequence, from an exact program over aligned
       blocks
     - 115.5
   * - simple bound: 80 compaction switches and 46 rotation switches
     - 126

The simple bound follows from the rotation rule. Stage 9 follows ``r[0]`` alone,
and of any two offsets at most 46 of the 64 switches of stages 6 to 9 differ.
Stages 1 to 4 reach 45 of their 64 possible flips in the chosen sequence, which
is where the remaining gap lies.

Sign-off's power check runs the bench's ``power_virus`` on each level's final
netlist and averages its activity over the whole run, from time zero to its
end (3,067.7 ns at the tile, 3,073.4 ns at the top), reset and drain
included. The bench's steady window (``FIGURE power_window_start_ns`` and
``power_window_end_ns``) is 209.6 to 3,023.6 ns, so the steady power is at
most 1.092 times the figure used. ``make activity`` checks the per-cell power
tables that the IR runs read and prints the flips the netlist run reached.

``make steady-power`` measures the steady power itself. It runs the power
virus on the routed netlists of both levels in Verilator twice, dumping the
activity of every netlist net once over the whole run and once over the bench's
window, and OpenSTA computes the power of each at TT with the extracted
parasitics of the top and of every tile instance. Its result fails when fewer
than 95% of the nets are annotated from the dump. ``make signoff`` runs it
among the IR checks, and ``make ir-virus`` scales sign-off's whole-run tables
by 1.2 times the larger of the steady and the whole-run power over the
whole-run power of this analysis. On run r22's top the window drew 226.71 mW
against 223.04 mW over the whole run, a factor of 1.2197.

.. list-table:: Power-virus power at TT (run r18)
   :header-rows: 1

   * - level
     - switch flips per cycle
     - power
     - at 1.2 times
   * - ``vcn_tile``
     - 214 (bound 231)
     - 28.87 mW
     - 34.64 mW
   * - ``vcn``, eight tiles included
     - 214
     - 255.86 mW
     - 307.03 mW

Throughput by depth
~~~~~~~~~~~~~~~~~~~

The reference model runs the forward pipeline, the write grant, the tag FIFO
and the lane model of the mixed-sparsity run cycle by cycle, with a return
latency of four cycles (R0 to R4). Figures are the mean over eight seeds of
5,000 groups each, after 200 groups of warm-up.

.. list-table::
   :header-rows: 1

   * - ``STAGE_DEPTH``
     - groups per cycle
     - seed spread
     - longest forward time (cycles)
     - cycles held
     - ``stress20``
   * - 2
     - 0.662
     - 0.655 to 0.668
     - 31
     - 33.8%
     - 0.488
   * - 3
     - 0.847
     - 0.842 to 0.852
     - 24
     - 15.3%
     - 0.664
   * - 4
     - 0.937
     - 0.931 to 0.947
     - 22
     - 6.3%
     - 0.778
   * - 5
     - 0.977
     - 0.972 to 0.982
     - 19
     - 2.3%
     - 0.850
   * - 6
     - 0.991
     - 0.986 to 0.995
     - 16
     - 0.9%
     - 0.896

The 0.9 goal holds from depth 4. The tag FIFO's occupancy reaches 31 to 32
entries from depth 4 up, so the 32 entries are just enough for a return latency
of four cycles. With eight cycles of return latency depth 4 loses 0.002 groups
per cycle.

Power grid
----------

The tile grid uses M1 and M2 followpins with M5 straps every 2.7 um and M6
straps every 5.4 um, twice as dense over the Benes rows, and exposes its pins on
M6. With M5 every 5.4 um the rails dropped 2 to 3 mV between via stacks, and
10.5 mV under the east edge's broadcast output buffers, 5.3 um from the last
strap (run r07). Both strap sets are centred in the core, the M5 pairs across
its width and the M6 pairs across its height, so that a pair of straps lies at
each edge of the core, both straps less than 0.6 um from it. At fixed offsets
the tile kept 5.2 um of rows above its last M6 VDD strap, where one more pair
fits, and dropped 0.550% there (run r16); with the M6 pairs centred, the last
M5 pair's VDD strap fell outside the core and the east edge dropped 0.520%
(run r17), against the tile's 0.5%. With both centred, the tile dropped
0.284% on VDD and VSS alike (run r18). The top adds
M7 straps over the tiles, connected to the tile M6 pins, and an M8 and M9 mesh.
The bumps sit on a 50 um grid fixed to the die origin, 20 um square, with whole
columns alternating between VDD and VSS. Each rail therefore has a bump every
50 um along a column and every 100 um across. M9 runs vertical, so each bump
column gets M9 straps of its own net under its pads, and sign-off gets one
source point on every such strap under each pad. Because the tile pitch is not
a multiple of 50 um and the west tiles are mirrored, every tile instance sees a
different feed.

Static drop scales with current, so 3% at 1.2 times the power-virus power is
2.5% at its own power. We share that as 0.5% inside the tile, which is fed from
its own M6 pins over a short path, and 2.0% at the top, which carries each
bump's current through M9 to M7. Because the tile's own run starts from ideal
M6 pins and the top run sees the tiles as abstracts, drop along M6 between M7
straps over a hot band could fall in neither share. The per-instance IR map is
therefore built from one flat run, with the tile's extracted grid and located
power-virus cell currents placed eight times under the top mesh, and is held to
2.5% on each rail at 1.0 times the power-virus power.

Size and staging depth
----------------------

The tile was synthesized with the flow's own settings (LVT, slow corner,
scan flops swapped later) at three depths. The rule is to take the depth whose
tile comes nearest the planned 23,000 cells.

.. list-table::
   :header-rows: 1

   * - ``STAGE_DEPTH``
     - tile cells
     - tile cell area (um2)
   * - 4
     - 22,320
     - 2,994
   * - 5
     - 24,443
     - 3,285
   * - 6
     - 24,673
     - 3,365

Depth 4 comes nearest, 3% below the estimate, so ``STAGE_DEPTH`` stays at 4 and
the planned size and the 0.9 figure stand as planned.

The shared control synthesizes to 19,392 cells (2,884 flops), against the
13,000 first planned. About half its flops are the tag FIFO (32 entries of 46
bits), and the return path needs a second settings generator with two count
slots to run ahead of the lane results. We therefore correct the planned size
of the shared control to 19,400 cells. Nothing was added or removed to reach
either number.

.. list-table::
   :header-rows: 1

   * - level
     - planned
     - synthesized
     - placed
   * - tile
     - 23,000
     - 22,320
     - 23,910 (4,640 scan flops, 139 clock gates)
   * - shared control
     - 19,400 (first estimate 13,000)
     - 19,392
     - 18,373 (2,884 scan flops, 6 synchronizer stages) Depth 5 is larger than
the step in flops alone suggests, because its pointers wrap at a count that is
not a power of two.

Floorplan
---------

Tile
~~~~

The tile's core is 76.032 x 103.41 um (1,408 sites by 383 rows) and its die
78.192 x 105.57 um. The scan netlist has 3,332 um2 of cells (the synthesized
2,994 um2 plus the larger scan flops). The routed tiles grew 19% to 22.1% from
the scan netlist, with 2,200 to 2,850 hold buffers, and landed at 53.1%, 52.3%
and 52.02% (runs r06, r07 and r09), so we allow 22.5%, and the routed tile
lands at 3,332 x 1.225 / 0.52 = 7,850 um2, which gives 383 rows at 76 um
(51.95% in run r17, 51.58% in run r18). The width
follows the plan. The pins alone would fit in about 37 um.

The 32 element columns run east to west. The column of element ``e`` is formed
from its bits as ``e4 e2 e1 e0 e3``, which puts the distance-8 pairs side by
side. Each registered group of three Benes stages then spans at most 18 columns
(stages 4 to 6 are 1 + 16 + 1), against 32 in element order, for the same
total wire. An order with the distance-16 pairs adjacent would make stages 4 to
6 span 33 columns.

- Issue bytes in and return bytes out are on the north edge and lane bytes on
  the south edge, all on M3, above or below their element column, two tracks
  apart with a free track between. A pin grid on both M3 and M5 cannot stay on
  the top's tracks once the tile is mirrored.
- ``bcast_in`` is on the west edge and ``bcast_out`` on the east edge, bit for
  bit at the same height, each bit buffered at both ends.
- The input, delay and return output registers form a fenced band of 37 rows
  under the north pins, and the staging banks and the lane result register a
  band of 43 rows above the south pins. The Benes stages fill the rows between,
  with M6 straps at half pitch over them.
- Eight scan chains of exactly 580 flops are stitched by placement after global
  placement, with their pins on the north edge.
- Power pins are on M6.

Top
~~~

The die is 750.06 x 119.07 um: two end margins of 21.87 um, eight tiles of
78.192 um, eight channels of 3.996 um and a spine of 48.816 um. The width is
rounded up to a whole number of 50 um bump cells, which the end margins take,
so that the outer pad columns (VDD at x = 25 and 725 um) stand over the end
tiles. At 714 um the last cell held no pad, and the east tile drew VDD from a
column 90 um from the die edge. The height is a
5.4 um strip on the south edge, the tile, and an 8 um clock strip on the north
edge, rounded up to whole rows. The south strip holds the core margin, the
tiles' 2 um row halo and eight rows for the lane ports' buffers. The north strip
holds the clock trunk and the register-file ports' buffers. Each data port
gets one BUFx2 between its pin and its tile pin, which the tile's port budgets
allow for. The spine is sized from its synthesis (2,336
um2 and 2,884 flops) with the scan swap, 16% growth and a 52% target, over the
full core height.

.. list-table::
   :header-rows: 1

   * - instance
     - x of lower left (um)
     - orientation
   * - ``u_tile3``
     - 21.870
     - MY
   * - ``u_tile2``
     - 104.058
     - MY
   * - ``u_tile1``
     - 186.246
     - MY
   * - ``u_tile0``
     - 268.434
     - MY
   * - spine fence
     - 350.622 to 399.438
     -
   * - ``u_tile4``
     - 403.434
     - R0
   * - ``u_tile5``
     - 485.622
     - R0
   * - ``u_tile6``
     - 567.810
     - R0
   * - ``u_tile7``
     - 649.998
     - R0

Every tile sits at y = 5.4 um, and the mirrored tiles are moved 0.018 um onto
the track grid. Each data pin of the top lies straight over or under the tile
pin that carries its bit, on the same layer, with its buffer between the two, and each broadcast link faces its
neighbour at equal height across a 3.996 um channel. The 30 bumps lie on the
50 um grid, and sign-off gets 150 source points on the M9 straps under them.

Budgets
-------

The top's port budgets are the requirement's. The tile's budgets follow from
the top's pipeline:

.. list-table::
   :header-rows: 1

   * - tile port
     - budget outside the tile
     - derivation
   * - ``iss0_data``, ``iss1_data`` in
     - 370 ps
     - the top's 340 ps, plus 30 ps of port buffer and about 10 um of wire
   * - ``ret_data`` out
     - 410 ps
     - the top's 380 ps plus 30 ps
   * - ``lane_op_data_a``, ``lane_op_data_b`` out
     - 500 ps
     - the top's 470 ps plus 30 ps; leaves 407.5 ps inside for bank flop, read
       multiplexer and pin
   * - ``lane_res_data`` in
     - 500 ps
     - the top's 470 ps plus 30 ps
   * - ``bcast_in`` in
     - 460 ps
     - the far tile: 100 ps from the spine register to the spine's edge, then
       three feedthroughs of 120 ps
   * - ``bcast_in`` to ``bcast_out``
     - 610 ps bound
     - 460 ps plus 120 ps plus 30 ps of uncertainty
   * - hold bit to the far tile's clock gates
     - 447.5 ps inside
     - 937.5 ps less 30 ps and the 460 ps arrival
   * - scan ports in functional mode
     - 468 ps each way
     - half a period, so that no endpoint is unconstrained

Each reset is bounded from its port to every ready output it gates, one period
of the ready's clock, with the hold check false. The path runs through the
synchronizer's asynchronous clear, so a ready falls as soon as its reset is
asserted.
