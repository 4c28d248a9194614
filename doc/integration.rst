Pordoi-VCN integration notes
============================

Pordoi-VCN is delivered as one hard block, ``vcn``, 750.06 x 119.07 um in
ASAP7 (r18). It holds eight hardened ``vcn_tile`` instances in one row with the
shared control in a spine between ``u_tile0`` and ``u_tile4``. The ports and
registers are specified in the interface note (Pordoi-VCN interface). These
notes list the views we hand over and what the chip must provide around the
block.

Every figure names the run that gave it. The views are built by run r18, the
run of release 1.0 (commit 240f4c8), and figures of earlier runs say so.

Hand-off views
--------------

``make views`` writes the views to ``build/views``. The top's GDS, netlist and
SPEF are taken from beside its final database
(``build/flow/vcn/results/6_final.odb``), the tile's from beside its own
(``build/flow/vcn_tile/results/6_final.odb``), and both can be pointed at
another build with ``VIEWS_TOP_DB`` and ``VIEWS_TILE_DB``.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how it is made
   * - layout
     - ``gds/vcn.gds``
     - the flow's final GDS of the top, which already contains the tile's
       layout (the flow merges the tile's GDS); checked shape for shape
       against the tile's own GDS
   * - abstracts
     - ``lef/vcn.lef``, ``lef/vcn_tile.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on each final database
   * - timing models
     - ``lib/vcn_{slow,typical,fast}.lib``,
       ``lib/vcn_tile_{slow,typical,fast}.lib``
     - ``write_timing_model`` with extracted parasitics and propagated
       clocks, one openroad session for each corner
   * - netlists
     - ``verilog/vcn.v``, ``verilog/vcn_tile.v``
     - the flow's final netlists, without supply pins; ``vcn.v`` instantiates
       ``vcn_tile``
   * - parasitics
     - ``spef/vcn_{SS,TT,FF}.spef``, ``spef/vcn_tile_{SS,TT,FF}.spef``
     - the flow's extraction of each level
   * - constraints
     - ``sdc/vcn_{func,shift}_{SS,TT,FF}.sdc`` and the same for
       ``vcn_tile``
     - the constraints as sign-off read them in each mode and corner
   * - timing reports
     - ``timing/LEVEL_MODE_SS_setup.rpt``, ``_SS_hold.rpt``,
       ``_FF_hold.rpt``, and ``timing/summary.txt``
     - sign-off's reports on the final netlist and SPEF, five worst paths of
       each path group, with the worst slack of each in the summary
   * - scan chains
     - ``scan/vcn_scan_chains.txt``, ``scan/vcn_tile_scan_chains.txt``
     - the chain lists that ``make scan-top`` and ``make scan-tile`` trace
       from the final netlists
   * - IR drop
     - ``ir/vcn_{VDD,VSS}.txt``, ``ir/vcn_tile_{VDD,VSS}.txt``,
       ``ir/ir_map.txt``, ``ir/ir_flat.txt``
     - sign-off's drop summary of each level and rail, the sum of the levels
       per tile instance (``make ir-map``) and the flat run per instance
       (``make ir-flat``)
   * - manifest
     - ``MANIFEST.txt``
     - every view with its size, hash and source, the run, the commit, every
       file of the checkout that differs from it, and sign-off's verdict on
       each database

Corners are named as in sign-off (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V
0 C). The Liberty files keep the flow's names slow, typical and fast for the
same three.

The target fails when an input or a view is missing or empty, and it checks
that its inputs belong together before it copies anything:

- sign-off's ``report.json`` of each level must name the database by its
  hash, and every other input it recorded (the GDS, the tile's views, the
  constraints, the RTL) must be unchanged, because the constraints, timing
  and IR reports are taken from that run;
- the netlists, SPEF, scan lists, the tile's views and the IR tables must be
  newer than the databases or sign-off files they were made from;
- the tile cell in the top's GDS must hold the same cells, instances, shapes
  and labels as the tile's own GDS;
- the checkout must not differ from its commit in any tracked file except
  those that sign-off's ``--record`` rewrites in the same run
  (``runs/signoff.csv``, given by ``make signoff``), which the manifest names.
  Untracked files are listed without failing.

``make views-bad-input`` shows each check failing: a top database that does
not exist, an IR table older than sign-off's drop files, an emptied view, the
tile's sign-off record offered for the top, a top GDS whose tile cell is
empty, and a clone of the commit with one constraint changed beside its
rewritten ``runs/signoff.csv``. On r13 and r09, ``make views`` took 3.5 minutes, most of it in the
three timing-model sessions of the top.

Notes on the views:

- The top's timing models are written from ``constraints/vcn.sdc`` in the
  form the flow reads it, with ``scan_en`` and ``test_mode`` free and their
  setup not timed, so that the models carry the shift paths' arcs as well as
  the functional ones. The driving cell is removed, because
  ``write_timing_model`` would count it into every arc, and so is the flow's
  extra 12 ps of hold margin into the tiles, which sign-off does not use. The
  tile's models are written the same way by the flow (``make -C flow
  tile-views``).
- Each timing model is written in a session that holds only its own corner,
  because with several corners loaded the fast model gets the slow
  clock-to-output delays.
- The timing models' ``min_clock_tree_path`` and ``max_clock_tree_path`` of
  ``clk`` reach only the tiles' ``clk`` pins (201 to 242 ps at SS, r13),
  because OpenSTA counts only the tiles' pins as the sinks of ``clk``. The arcs
  themselves count the whole insertion. The chip's clock tree must be
  balanced to the insertion in the Clocks section, not to those attributes.
- The SDC views are resolved, so they need nothing from this repository.
  Sign-off resolves every port budget against the mean clock arrival of the
  corner, so the reference register differs between corners. The constraints
  as written, with the reason for every exception, are in ``constraints/``.
  Times in these files are in ns.
- The kit has one set of extraction rules, so the three SPEF files of a level
  are the same file.
- The tile's netlist, SPEF and constraints serve a flat timing of the chip,
  and its abstract and timing models a hierarchical one. The tile's own port
  budgets are derived in the plan (Pordoi-VCN plan, section Budgets).
- The flow reads the kit's cells and then the tile's GDS, which carries its
  own copies of them, so every standard cell that the tile uses holds its
  shapes twice in ``gds/vcn.gds``, one copy over the other. Sign-off's DRC and LVS passed on
  this GDS (r13).

Clocks
------

``clk`` is the core clock at 937.5 ps. ``axi_clk`` is ``clk`` divided by two
outside the block, at 1875 ps, and every rising edge of ``axi_clk`` must reach
its pin together with a rising edge of ``clk`` at its pin. The constraints
create both clocks at the pins with no offset between them, and the block
times every path between the two with no synchronizer, so any offset that the
chip leaves between the two pins comes straight off those paths. Both clocks
carry 30 ps of setup and 8 ps of hold uncertainty, which is all the jitter
the block allows for. No clock is generated inside the block.

Both clock pins are on the north edge over the spine (``clk`` at x = 398.7 um,
``axi_clk`` at x = 378.8 um, r13). In scan shift both pins are driven by one
100 MHz shift clock.

The block's insertion from each pin to its registers, through the tiles'
views, is measured by ``make -C flow top-clock-report`` (r18):

.. list-table::
   :header-rows: 1

   * - clock
     - limit
     - SS
     - FF
   * - ``clk``
     - 590 ps, skew 100 ps
     - 421.2 to 540.6 ps, skew 93.4 ps
     - 260.4 to 361.5 ps, skew 84.8 ps
   * - ``axi_clk``
     - 700 ps, skew 100 ps
     - 454.5 to 514.4 ps, skew 1.9 ps
     - 284.9 to 322.0 ps, skew 2.0 ps

Port budgets
------------

Port budgets are time outside the block. They count from the mean clock
arrival at the block's own registers, which at the top are the spine's (the
tiles' registers lie within the skew above). The hold budget of every port is
0, so an input must not change before that mean arrival and an output may
change right after it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - ``iss0_*``, ``iss1_*``, ``ret_*`` (register file)
     - ``clk``
     - 340 ps
     - 380 ps
   * - ``lane_*``
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - 840 ps
     - 840 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[70:0]``, ``scan_out[70:0]``,
       functional mode
     - ``clk``
     - 468 ps
     - 468 ps
   * - ``scan_in[71]``, ``scan_out[71]``, functional mode
     - ``axi_clk``
     - 468 ps
     - 468 ps
   * - every port, shift mode
     - shift clock, 10 ns
     - 4000 ps
     - 4000 ps

Each reset is bounded from its pin to the ready outputs that it gates by one
period of the ready's clock, with no hold check: 937.5 ps to the readies on
``clk`` and 1875 ps to the AXI readies, from either reset. Every input is
assumed driven by a ``BUFx2_ASAP7_75t_L`` or stronger, and every output to see
10 fF. Each port has a buffer of its own inside the block.

Sign-off's mean arrivals at the top's registers (r18):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 467.3 ps
     - 365.1 ps
     - 306.7 ps
   * - ``axi_clk``
     - 484.1 ps
     - 368.3 ps
     - 303.0 ps

The budgets assume that the register file's and the lanes' registers are
clocked at that same mean arrival. The requirement gives their insertion as
590 ps on ``clk`` and 700 ps on ``axi_clk`` from the point that also feeds
the block's pins, and the block's mean arrival lies below that (123 ps less
on ``clk`` at SS, r18). The chip must either delay the block's clock pins by
the difference, or count it in its own timing of these ports. Left in place,
it is lost from the setup budget of the block's inputs and from the hold
margin at the partners' inputs.

Resets
------

Both resets are active low. Each may be asserted at any time without a clock
and is released inside the block by a synchronizer on its own clock. Every
other flop resets synchronously, so both clocks must run while a reset is
asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
     - ports available after release
   * - ``rst_n``
     - 8 ``clk`` cycles
     - issue readies, ``lane_res_ready`` and ``lane_op_valid`` from the fourth
       ``clk`` rising edge after ``rst_n`` rises
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - AXI readies no earlier than the third ``axi_clk`` rising edge after
       ``axi_rst_n`` rises and the fourth after ``rst_n`` rises

The two resets may be asserted and released in either order or together. A
core reset alone keeps POLICY and the AXI state, and an AXI reset alone keeps
traffic and the counters. Every ready output falls as soon as its own domain's
reset is asserted, so no transfer that the block accepts completes on the edge
where that reset begins. The other domain's reset holds a port's readies only
from a rising edge of the port's own clock, so a transfer under way when it
falls completes once at that edge. The interface note gives the edges. Groups
in flight at a core reset are dropped without a return beat, so the register
file must not wait for results of groups issued before it. The lanes must be
reset with ``rst_n`` and drop every descriptor and operand they hold, because
the block takes the next lane beat as the result of the first group accepted
after the reset. The interface note gives what each reset clears.

Floorplan and pins
------------------

The row runs west to east ``u_tile3`` to ``u_tile0`` (placed MY), the spine,
then ``u_tile4`` to ``u_tile7``. The register-file data pins are on the north
edge above the tile that carries their byte, and the lane data pins on the
south edge below it, all on M3. Byte ``K`` of every element is carried by
``u_tileK``. Clock, reset, AXI4-Lite, test and register-file control pins are
on the north edge over the spine, the lane control pins on the south edge
under it, and each tile's scan pins on the north edge over that tile, all on
M5. Signals use M1 to M7. M8 and M9 carry power only, and the supply pins of
the abstract are the M9 straps.

Power
-----

The block is fed from a bump array on a 50 um grid whose origin is the block's
lower left corner. Each 50 um cell that lies wholly on the die carries one
20 um pad at its centre, so the pads sit at x = 25 + 50 i um (i = 0 to 14) and
y = 25 and 75 um, 30 pads in all. Whole columns alternate from the west, VDD
at x = 25, 125 ... 725 um (16 pads) and VSS at x = 75, 175 ... 675 um (14
pads). Under each pad column the block has five M9 straps of that rail,
1.6 um wide on a 4 um pitch, and sign-off feeds the grid from one point on
each strap under each pad. The chip's bump array must therefore line up with
the block's origin to a multiple of 50 um in both directions, with the same
column phase. The north edge lies 44.1 um beyond the last pad row, and the
worst VSS drop of every tile instance lies along it (r17, r18).

Static drop is held to 3% per rail at 1.2 times the power-virus power, which
is 2.5% at its own power, shared as 0.5% inside the tile and 2.0% at the top.
The drops below are from the pads to the cells at 0.70 V. The supply at the
pads and the package are the chip's.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power-virus power, TT
     - 255.9 mW, of which the eight tiles 230.9 mW (28.9 mW each)
     - r18
   * - current in each rail
     - 366 mA (439 mA at 1.2 times)
     - from r18
   * - mean current per pad
     - VDD 22.8 mA, VSS 26.1 mA (27.4 and 31.3 mA at 1.2 times)
     - from r18
   * - top drop (limit 2.0%)
     - VDD 1.68%, VSS 1.82%
     - r18
   * - tile drop (limit 0.5%)
     - VDD 0.284%, VSS 0.284%
     - r18
   * - flat run per instance (limit 2.5%)
     - VSS 1.986% (``u_tile1``), VDD 1.693% (``u_tile2``)
     - r18

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - resets
     - clocks
   * - functional
     - 0
     - 0
     - as needed
     - ``clk``, ``axi_clk``
   * - shift
     - 1
     - 1
     - both held high
     - one 100 MHz clock on both pins
   * - capture
     - 0
     - 1
     - act directly, past the synchronizers
     -

``scan_en`` is also the test enable of every clock gate. Sign-off times the
functional and shift modes only, so capture is not timed. The shift SDCs hold
the SE pin of every clock gate at 0 after setting ``scan_en`` to 1, because
OpenSTA passes no clock edge through an ICG cell whose SE is held at 1 and
would leave the 4,512 flops behind the tile's gates untimed. With SE at 0 the
clock passes on ENA, and every scan flop is timed in shift mode. OpenSTA
warns once for each of those pins (STA-1521) that the constant from
``scan_en`` differs.

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - clock
     - flops per chain
   * - ``8K + J`` for tile ``K``, chain ``J`` (0 to 63)
     - ``u_tileK``
     - ``clk``
     - 580
   * - 64, 65
     - spine
     - ``clk``
     - 405
   * - 66 to 70
     - spine
     - ``clk``
     - 404
   * - 71
     - spine, AXI domain
     - ``axi_clk``
     - 54

The chain lengths are those of r17 and r18, and a full load takes 580 shift
cycles. The chain lists give each chain's order from position 1, next to
``scan_in``, with each flop's clock, clock gate and parity. The kit's scan flops have only an inverted output, so every flop
inverts. A chain of odd length (64 and 65) delivers its input inverted at
``scan_out``. The project's flush passed through all 72 chains in 836 cycles
(r17, r18).
