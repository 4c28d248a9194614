r15: power-virus IR map per tile instance
=========================================

The flat IR run was taken to the specification's condition, 1.2 times the
power-virus power against 3% on each rail in every tile instance, on the r13
top (``build/flow/vcn/results/6_final.odb``) and the r09 tile
(``build/flow/vcn_tile/results/6_final.odb``), at commit 60cf982 with
uncommitted changes. Both databases are the ones that the sign-off runs of r13
and r09 read. The final figures will come from a rerun on the closure
databases, which the targets take from ``IR_FLAT_TOP_DB`` and
``IR_FLAT_TILE_DB``.

Activity
--------

Sign-off's power check already runs the bench's ``test=power_virus`` on each
level's final netlist, counts every pin's toggles and high time, and writes
the power of every cell with the extracted parasitics at TT. We reuse those
outputs rather than compute them again: ``activity/activity.tcl`` holds the
pin activity and ``power/instances.tsv`` the cell powers that the flat run
reads. ``make activity`` checks that both tables were made from the databases
given, that the top was signed off with the same tile GDS, and that each table
adds up to sign-off's power, then copies them::

    PASSED: power-virus activity of both levels, 214 switch flips per cycle of at most 231, 256.60 mW at the top
    level     flips_per_cycle  window_ns   bench_window_ns  power_mw  x1.2_mw  own_cells_mw
    vcn_tile  214              0.0-3067.7  209.6-3023.6     28.94     34.73    28.94
    vcn       214              0.0-3073.4  209.6-3023.6     256.60    307.92   25.06

The flip count is the bench's own on the netlist run, equal to the reference
model's sequence (214) and below the model's bound over every mask sequence
(231). The top counts each tile with the 28.94 mW of the tile's run, which
takes its cell powers from ``u_tile0``, so the flat run gives all eight copies
the same currents.

Neither configuration sets ``from_ns`` or ``to_ns`` under ``[power]``, so
sign-off averages over the whole run, reset and drain included, and not over
the steady window of 209.6 to 3023.6 ns that the bench prints. The window's
mean power is therefore at most 1.092 times the figure above (all energy
inside the window). It was not measured.

Drop per instance
-----------------

``make ir-virus`` ran the flat solve at 1.2 times both power tables
(307.92 mW) in 474 s with four threads. It reads PASSED, worst 17.16 mV
(2.452%) on VSS in ``u_tile1`` and ``u_tile2``. The drop scales exactly with
power: every figure is 1.2 times the 1.0 run of ``make ir-flat``. Each hot spot
is named by the power of the tile cells within 2.7 um (half the M6 strap
pitch) and by its distance to the nearest bump point of its rail.

.. list-table::
   :header-rows: 1

   * - instance
     - rail
     - worst drop
     - location (um)
     - what lies there
     - margin to 3%
   * - ``u_tile0`` (MY)
     - VDD
     - 2.341%
     - 269.8, 107.2
     - ``bcast_out`` port buffers, input register, 48.9 um from a bump
     - 0.659
   * - ``u_tile1`` (MY)
     - VDD
     - 2.256%
     - 187.7, 107.2
     - ``bcast_out`` port buffers, input register, 43.6 um
     - 0.744
   * - ``u_tile2`` (MY)
     - VDD
     - 2.202%
     - 179.6, 107.2
     - ``bcast_in`` port buffers, settings logic, 49.4 um
     - 0.798
   * - ``u_tile3`` (MY)
     - VDD
     - 2.057%
     - 97.4, 107.2
     - ``bcast_in`` port buffers, settings logic, 37.7 um
     - 0.943
   * - ``u_tile4``
     - VDD
     - 2.287%
     - 480.2, 107.2
     - ``bcast_out`` port buffers, input register, 48.9 um
     - 0.713
   * - ``u_tile5``
     - VDD
     - 2.208%
     - 562.4, 107.2
     - ``bcast_out`` port buffers, input register, 43.6 um
     - 0.792
   * - ``u_tile6``
     - VDD
     - 2.197%
     - 570.5, 107.2
     - ``bcast_in`` port buffers, settings logic, 49.4 um
     - 0.803
   * - ``u_tile7``
     - VDD
     - 2.030%
     - 652.7, 107.2
     - ``bcast_in`` port buffers, settings logic, 37.8 um
     - 0.970
   * - ``u_tile0`` (MY)
     - VSS
     - 2.411%
     - 344.4, 106.9
     - ``bcast_in`` port buffers, settings logic, 39.2 um
     - 0.589
   * - ``u_tile1`` (MY)
     - VSS
     - 2.452%
     - 210.2, 106.9
     - input register and ``clk_issue`` clock buffers, 42.0 um
     - 0.548
   * - ``u_tile2`` (MY)
     - VSS
     - 2.452%
     - 128.0, 106.9
     - input register and ``clk_issue`` clock buffers, 50.4 um
     - 0.548
   * - ``u_tile3`` (MY)
     - VSS
     - 2.419%
     - 24.4, 106.9
     - ``bcast_out`` port buffers, input register, 53.3 um
     - 0.581
   * - ``u_tile4``
     - VSS
     - 2.436%
     - 405.7, 106.9
     - ``bcast_in`` port buffers, settings logic, 39.2 um
     - 0.564
   * - ``u_tile5``
     - VSS
     - 2.424%
     - 539.9, 106.9
     - input register and ``clk_issue`` clock buffers, 41.9 um
     - 0.576
   * - ``u_tile6``
     - VSS
     - 2.420%
     - 622.0, 106.9
     - input register and ``clk_issue`` clock buffers, 50.4 um
     - 0.580
   * - ``u_tile7``
     - VSS
     - 2.355%
     - 725.7, 106.9
     - ``bcast_out`` port buffers, input register, 53.3 um
     - 0.645

The maps are ``runs/ir/ir_virus_u_tile*.png``.

What limits the worst spot
--------------------------

Every worst spot lies in the tile's top rows, 101.5 to 101.8 um up the tile
and 32 um north of the last bump row (y = 75 um), 38 to 53 um from the nearest
bump point of its rail. The cells there are not dense: 0.15 to 0.27 mW within
2.7 um, 1.6 to 2.8 times the tile's mean density. The Benes multiplexers are
not the hot spot. Their worst cells read 2.416% on VSS and 2.112% on VDD,
within 0.23 points of each instance's worst, and the clock buffers' 2.452% and
2.038%. The whole north band drops alike, so distance from the bumps sets the
figure and no local crowd of cells does. The sum of the levels agrees: at 1.0
times power ``make ir-map`` gives ``u_tile1`` VSS 13.00 mV from the top and
2.65 mV from the tile. Margin there would come from the top's path to the
north edge (M7 and M8 over the north band, or the bump offset), not from the
tile's straps. Nothing was changed in this run.

The levels' own drops at 1.0 times power, from sign-off's maps, against their
shares (``make ir-map``):

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
   * - tile (r09)
     - 0.5%
     - 0.486%
     - 0.379%
   * - top (r13)
     - 2.0%
     - 1.716%
     - 1.857%
   * - sum per instance, worst
     - 2.5%
     - 2.202% (``u_tile7``)
     - 2.236% (``u_tile1``)

Scripts
-------

``scripts/ir_flat.tcl`` went from 524 to 387 lines and ``scripts/ir_map.py``
from 585 to 509. The flat script now connects supplies with
``global_connect``, reads the bump points with one expression per rail, and
drops the memory and time probes. The map script reads the LEF and DEF with a
few expressions and takes the supply as an argument. Before and after, on the
same inputs, ``ir_flat.csv`` is byte-equal, the rows of ``ir_flat.txt`` and
``ir_map.txt`` are equal, the voltage files hold the same lines in another
order, and the ``ir-map`` pictures are equal pixel for pixel. Every bad-input
target fails as intended:

- ``make activity-bad-input``: the top's database given as the tile's, a top
  power table with a row cut short, a tile run log without the flip count;
- ``make ir-virus-bad-input``: a limit of 0.1%, a cell list with a row cut
  short, a power scale of ``1.2x``;
- ``make ir-flat-bad-input`` and ``make ir-map-bad-input``, as before.

Commands, from the repository root with ``scripts/activity.mk`` included::

    make activity
    make ir-virus
    make ir-flat IR_FLAT_OUT=build/ir_virus/after_flat
    make ir-map IR_OUT=build/ir_virus/after_map
    make activity-bad-input ir-virus-bad-input
    make ir-flat-bad-input IR_FLAT_OUT=build/ir_virus/after_flat
    make ir-map-bad-input IR_OUT=build/ir_virus/after_map

Not run or not checked: the power over the bench's steady window, the
activity of the seven tiles other than ``u_tile0``, the package, decap and
dynamic drop. Timing was not rerun, since no layout changed.
