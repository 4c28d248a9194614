# Pordoi-VCN

Pordoi-VCN is the compaction and rebalancing network of a vector core, in ASAP7
at 1.067 GHz. Each cycle it takes a group of 32 elements of 64 bits with an
active mask from one of two issue ports, packs the active elements and rotates
them over 32 lane positions through a 32-port Benes network, holds them in
staging banks until the lanes take them, and returns the lane results to their
source positions through the same network in reverse. The block is one row of
eight hardened bit-slice tiles (`vcn_tile`, one byte of every element each)
with the shared control (`vcn_ctrl`) in a spine in the middle.

![Placed top level](runs/vcn_top_place.png)

*Placed top level, west to east `u_tile3` to `u_tile0`, the spine, `u_tile4` to
`u_tile7` (run r04, commit d2de40d).*

## Status

The RTL, testbench, reference model and constraints are complete, and both
levels go through detailed placement. The tile has also been routed with no
router marker in a separate build (r06), but it misses hold by 20.3 ps after
extraction and is at 53.1% utilization. The top's routing, the full
sign-off run, IR analysis and scan simulation are not done yet, so nothing is
signed off. Each figure names its run. The runs and their commits are listed in
the run table in `runs/`. Placement figures use ideal clocks and placement-estimated
parasitics, and the top's rest on views of the placed tile, so they are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| mixed-sparsity throughput | at least 0.9 groups per cycle | 0.934 | f03, bench run `test=mixed` |
| forward latency | at most 9 cycles | 15 (bench), 22 (model, worst of 8 seeds) | open, see the plan, section Forward latency |
| tile cells (`STAGE_DEPTH` 4) | planned 23,000 | 22,320 after synthesis | r01 |
| hold WNS | 0 at sign-off | tile -20.3 ps routed (SS and FF), top -10.0 ps placed (scan inputs) | r06, r04 |
| spine cells | planned 13,000, corrected to 19,400 | 19,392 after synthesis | f03 |
| setup WNS at SS, placed tile | 0 at sign-off, -47 ps at placement | +6.8 ps, TNS 0 | r03 |
| setup WNS at SS, placed top | 0 at sign-off, -47 ps at placement | +65.5 ps, TNS 0 | r04 |
| tile utilization | 52% routed | 47.3% placed, 53.1% routed | r03, r06 |
| channels | at most 10 um | 3.996 um | r04 |
| SLVT share | at most 25% | tile 0.5% after repair on the tree, top 0.0% placed | r05, r04 |
| insertion delay, skew | 590 ps (700 on `axi_clk`), 100 ps | tile 165 to 254 ps, skew 58 ps at SS (routed, extracted); top not built | r06 |
| static IR drop | 0.5% tile, 2.0% top, 2.5% flat | not measured | open |
| RTL coverage | 90% lines and branches | top 100% and 99.3%, tile 100% and 100% | f01, f02 |
| mutants | 26 of 30, 14 of 20 control | top 28 and 20, tile 30 and 20 | f04, f02 |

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
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Python 3 with
pytest, and the sign-off command `signoff`, which is required. The ASAP7 kit is
used as installed, and no file of it is kept here.

The test command is `bash .ci/run`, which runs `make ci`:

- `make model`: the reference model's tests;
- `make xprop`: a four-state Icarus run in which no control output may be
  unknown after reset;
- `make bench`: `signoff run --only lock,design,bench,mutants` at both levels;
- `make flow-ci`: the tile through placement with its checks and views, and
  the top's synthesis;
- `make early`: `signoff run --early` at both levels.

`make sim TEST=mixed` runs one bench run locally. The flow writes to `build/`,
which is best made a link to a cache folder outside the checkout.

## Closed and open

Closed:

- specification, interface note, integration notes and the design review table
  (`doc/`);
- reference model with its tests, which reproduces the plan's throughput by
  depth and found the power-virus sequence (214 switch flips per cycle);
- full RTL at `STAGE_DEPTH` 4, and a testbench of eight runs written from the
  specification, passing at both levels under `signoff`, with coverage and
  mutants within the bars;
- a four-state reset check with no unknown control output after reset;
- constraints for both modes at both levels, and both levels through detailed
  placement at the real clock with setup met at SS.

Open, each listed in `signoff/pending`:

- clock trees, routing, GDS, the hand-off views and every layout, timing and
  deck check of sign-off;
- the nine-cycle forward bound, which conflicts with the throughput target
  (the plan, section Forward latency);
- the flat per-instance IR map, insertion delay and skew, and the scan flush
  simulation;
- the RTL is not frozen yet.

Known weaknesses:

- Two mutants survive at the top (3 and 18, the kept stage-5 setting). They
  change only switches that carry inactive elements, which reach no port, so
  no port-level test can catch them. The counters' saturation needs 2^32
  events and is not reached by any run.
- The bench's power-virus flip count comes from its own settings model, not
  from the design, which shows no settings at its ports.
- Hold at the fast corner is +0.2 ps in the placed tile with ideal clocks, and
  the top's scan inputs miss hold by 10 ps until hold repair after the clock
  tree.
- `scripts/check_xprop.py` rewrites two array assignments of
  `rtl/vcn_settings.sv` into loops in a scratch copy, because Icarus 13 cannot
  read them.
