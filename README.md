# Pordoi-VCN

Pordoi-VCN is the compaction and rebalancing network of a vector core, in ASAP7
at 1.067 GHz. Each cycle it takes a group of 32 elements of 64 bits with an
active mask from one of two issue ports, packs the active elements and rotates
them over 32 lane positions through a 32-port Benes network, holds them in
staging banks until the lanes take them, and returns the lane results to their
source positions through the same network in reverse. The block is one row of
eight hardened bit-slice tiles (`vcn_tile`, one byte of every element each)
with the shared control (`vcn_ctrl`) in a spine in the middle.

![Routed tile](runs/vcn_tile_route.png)

*Routed tile `vcn_tile`, 78.192 x 105.03 um, north edge up (run r09, commit fee19f5).*

![Routed top level](runs/vcn_top_route.png)

*Routed top level, 750.06 x 118.53 um, west to east `u_tile3` to `u_tile0`, the
spine, `u_tile4` to `u_tile7`; the tiles show as their abstracts (run r13,
commit 04b0242).*

## Status

Both levels are routed and signed off. `signoff run signoff/vcn_tile.toml`
reads SIGNOFF PASS on run r09 (commit fee19f5 with the ECO, figures recorded
at commit 453149f), and `signoff run signoff/vcn.toml` reads SIGNOFF PASS on
run r13 (29 checks, flow of commit 04b0242, run at commit c3783eb, figures
recorded in `runs/signoff.csv`). Three project targets stay open and are
listed in `signoff/pending`: the tile's utilization is 0.02 points over 52%,
flat timing finds hold 0.9 ps short on four lane result inputs at FF that
sign-off on the tile views passes, and the nine-cycle forward bound conflicts
with the throughput target. Each figure names its run, and the runs and their
commits are listed in the run table in `runs/`.

RTL freeze: the RTL is frozen at commit 0883505, the last commit that changed
`rtl/`. From then on CI runs coverage with the bench and mutants at both
levels. Any later RTL change needs a reason from a report, a review or a
failing test, named in its commit.

| target | limit | measured | run |
|---|---|---|---|
| mixed-sparsity throughput | at least 0.9 groups per cycle | 0.934 | r09 sign-off, bench run `test=mixed` |
| forward latency | at most 9 cycles | 15 (bench), 22 (model, worst of 8 seeds) | open, see the plan, section Forward latency |
| tile cells (`STAGE_DEPTH` 4) | planned 23,000 | 22,320 after synthesis, 28,405 routed | r01, r09 |
| spine cells | planned 13,000, corrected to 19,400 | 19,392 after synthesis | f03 |
| tile setup and hold at sign-off | 0 | setup +6.35 ps (SS), hold +2.70 ps (FF) | r09 |
| top setup and hold at sign-off | 0 | setup +6.4 ps (SS), hold +10.4 ps (FF) | r13 |
| flat timing | 0 | setup +17.2 ps (SS), hold -0.9 ps (FF, 4 lane result inputs into `u_tile0`) | r13, open |
| tile utilization | 52% routed | 52.02% with taps (51.52% without) | r09, open |
| channels | at most 10 um | 3.996 um (end margins 20.8 um) | r13 |
| SLVT share | at most 25% | tile 0.7%, top 0.4% | r09, r13 |
| tile insertion delay, skew | 590 ps, 100 ps | 230 to 331 ps, 63 ps at SS (flow's extraction); sign-off 276 ps mean, 59 ps | r09 |
| top insertion delay, skew | 590 ps (700 on `axi_clk`), 100 ps | `clk` 419.8 to 541.6 ps, 95.2 ps; `axi_clk` 481.8 to 545.1 ps, 1.7 ps (SS, through the tile views) | r13 |
| die, cores | | top die 750.06 x 118.53 um, core 747.9 x 116.37 um, 18.6% of the area outside the tiles used; tile die 78.192 x 105.03 um, core 76.032 x 102.87 um | r13, r09 |
| static IR drop, tile | 0.5% | 0.486% on VDD (3.4 mV) at 28.9 mW | r09 |
| static IR drop, top | 2.0% | VDD 1.72%, VSS 1.86% at 256.6 mW | r13 |
| static IR drop, flat per instance | 2.5% | worst VSS 2.043% (`u_tile1`, `u_tile2`), VDD 1.951% (`u_tile0`), maps in `runs/ir/` | r13 |
| RTL coverage | 90% lines and branches | top 100% and 99.3%, tile 100% and 100% | f01, r09 |
| mutants | 26 of 30, 14 of 20 control | top 28 and 20, tile 30 and 20 | f04, r09 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, eight runs |
| `model/` | reference model in Python, with pytest tests |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configurations, Tcl hooks and floorplan scripts of the tile and the top |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan (the specification), interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | test inputs written by the project |

## Building

Tools: Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), KLayout, Python 3
with pytest (and numpy for the IR maps), ImageMagick for the pictures, and the
sign-off command `signoff`, which is required. The ASAP7 kit is used as
installed, and no file of it is kept here.

The test command is `bash .ci/run`, which runs `make ci`:

- `make model`: the reference model's tests;
- `make xprop`: a four-state Icarus run in which no control output may be
  unknown after reset;
- `make bench`: `signoff run --only lock,design,bench,coverage,mutants` at both
  levels;
- `make flow-ci`: the tile through placement with its floorplan, scan and
  constraint checks (each shown failing on its bad input), its views, and the
  top's synthesis;
- `make early`: `signoff run --early` at both levels.

`make signoff` runs outside CI. It builds both levels from synthesis to GDS
(`make -C flow all`: the tile, its hold ECO and views, then the top), runs
`signoff` at both levels, and the project's own checks of the results:

| target | check |
|---|---|
| `make scan-tile`, `scan-top`, `scan-bad-input` | traces every scan chain of a final netlist, writes the chain list, and flushes a stream through every chain in Verilator |
| `make flat-timing`, `flat-bad-input` | times the top flat with all eight tiles in OpenSTA, both modes at SS and FF |
| `make ir-flat`, `ir-flat-bad-input` | the flat IR run of the plan's Power grid section: every tile copy's cells and grid under the top mesh, located power-virus currents, each instance held to 2.5% and drawn |
| `make ir-map`, `ir-map-bad-input` | adds the top's drop at each tile instance to the tile's own map and holds the sum to 2.5% |
| `make -C flow tile-figures`, `top-figures`, `figures-bad-input` | utilization, SLVT share and channel widths |
| `make -C flow tile-clock-report`, `top-clock-report`, `tile-clock-bad-input`, `top-clock-bad-input` | insertion delay and skew at every corner, the top's through the tile views |

`make sim TEST=mixed` runs one bench run locally. The flow writes to `build/`,
which is best made a link to a cache folder outside the checkout. The
sign-off configurations take the tile's results folder from a variable, so
`signoff run signoff/vcn_tile.toml -D results=PATH` judges a kept build.

## Closed and open

Closed:

- specification, interface note, integration notes and the design review table
  (`doc/`);
- reference model with its tests, which reproduces the plan's throughput by
  depth and found the power-virus sequence (214 switch flips per cycle);
- full RTL at `STAGE_DEPTH` 4, frozen at commit 0883505, and a testbench of
  eight runs written from the specification, passing at both levels under
  `signoff`, with coverage and mutants within the bars;
- a four-state reset check with no unknown control output after reset;
- constraints for both modes at both levels;
- the tile: routed, with a hold ECO, SIGNOFF PASS (r09), its views written one
  corner a session from the routed tile, its scan chains traced and flushed
  (eight chains of 580 flops), insertion and skew within limits at every
  corner;
- the top: routed with port buffers on every port and its own clock trunk,
  GDS merged with the tile's, SIGNOFF PASS (r13), its 72 scan chains traced
  and flushed, insertion and skew within limits through the tile views, the
  flat IR run within 2.5% on every instance and rail.

Open, each listed in `signoff/pending`:

- flat timing: hold -0.9 ps at FF on four lane result inputs into `u_tile0`,
  where the tile views give +10.4 ps, because the flat run's port budgets
  count from a tile register and the views' run from a spine register;
- the tile's utilization, 52.02% against 52% after three sizings;
- the nine-cycle forward bound, which conflicts with the throughput target
  (the plan, section Forward latency).

Known weaknesses:

- Two mutants survive at the top (3 and 18, the kept stage-5 setting). They
  change only switches that carry inactive elements, which reach no port, so
  no port-level test can catch them. The counters' saturation needs 2^32
  events and is not reached by any run.
- The bench's power-virus flip count comes from its own settings model, not
  from the design, which shows no settings at its ports.
- The tile's hold margin is 2.70 ps at FF after the ECO. Flat timing of the
  routed top (r13) finds hold inside every tile copy equal to the tile alone.
- The flat timing script joins the SPEF of nets that cross a tile's edge by its
  own reader, because `read_spef -path` leaves their far side without wire,
  and it holds the clock gates' test enable at 0 in shift mode, since OpenSTA
  passes no clock through a gate whose SE is 1. Both have run on development
  inputs only.
- The top sign-off's drop file has one node per tile instance, so `make
  ir-map` takes one top figure per instance and rail. `make ir-flat` covers
  the drop along a tile's M6 between the top's M7 landings, but it uses every
  tile's cell powers from the one tile run, leaves out the package and the
  decap, and is static only.
- The top's `clk` skew is 95.2 ps at SS against 100 ps (r13), with the
  west tiles latest.
- The layout figures hold only the channels between tiles to 10 um. The end
  margins (20.8 um in r13), which the bump grid sets, are reported without a
  limit and fail only if negative.
- The scan flush runs in two-state Verilator with zero delay: X and shift hold
  are left to the trace and to timing analysis.
- `scripts/scan_netlist.tcl` and `scripts/flat_dev_inputs.tcl` both write a
  netlist from a database, and the two levels' flow configurations repeat
  their repair margins.
- `scripts/check_xprop.py` rewrites two array assignments of
  `rtl/vcn_settings.sv` into loops in a scratch copy, because Icarus 13 cannot
  read them. The four-state bench repeats some handshake shapes of the main
  testbench, and the two scan-swap scripts of the tile and the top overlap.
