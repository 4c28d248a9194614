# Pordoi-VCN

Pordoi-VCN is the compaction and rebalancing network of a vector core, in ASAP7
at 1.067 GHz. Each cycle it takes a group of 32 elements of 64 bits with an
active mask from one of two issue ports, packs the active elements and rotates
them over 32 lane positions through a 32-port Benes network, holds them in
staging banks until the lanes take them, and returns the lane results to their
source positions through the same network in reverse. The block is one row of
eight hardened bit-slice tiles (`vcn_tile`, one byte of every element each)
with the shared control (`vcn_ctrl`) in a spine in the middle.

![Routed top level](runs/vcn_top_route.png)

*Routed top level, 750.06 x 119.07 um, west to east `u_tile3` to `u_tile0`, the
spine, `u_tile4` to `u_tile7`; the tiles show as their abstracts (run r25).*

## Status

The latest release is 1.0, commit 240f4c8, with run r18
(`runs/r18_clean_signoff.rst`): one `make signoff JOBS=8` in a fresh clone
with an empty `build/`, 3 h 13 min, exit status 0, both levels SIGNOFF PASS
and every project check passed. Its flow ran at commit 23cbdae and its
sign-off runs and project checks at commit b87ea00, which removes only the
pending row of the tile's VDD drop (the clone was fast-forwarded to it while
the top's flow ran). The commits after b87ea00 up to 240f4c8 change only
documents, the run's pictures, `runs/signoff.csv` and one rewrite of
`flow/tile/pdn.tcl` (commit 3285cf5) whose supply shapes are identical to
r18's. Release 1.0's commit builds as it is.

A release is a commit whose one clean `make signoff` passed at both levels,
and it is named by that commit, because a git tag does not travel with a
clone. Run r17 left the tile SIGNOFF OPEN and the top on `levels`, so its
commit is not a release.

The work since release 1.0 rebuilt the clock trees of both levels for their
loads (runs r21 to r24), then mended the reset paths across the two clock
domains (commit 76ede38, review row R27): each side of the block now sees
the other domain's reset only through a copy registered on its own clock,
so a reset of the other domain that falls in mid-cycle can no longer split
an issue transfer or an AXI handshake. The same change set holds the clock
gates' SE pins at 0 in both shift SDCs, so that shift-mode timing reaches
the 4,512 tile flops behind the gates, and makes `make views` drop the
flow-only hold margin by what the line sets.

Run r25 (`runs/r25_reset_crossings.rst`) built both levels from an empty
`build/` in a fresh clone with `make signoff JOBS=8`. The tile's flow
started at commit 58be672, the clone was fast-forwarded to d12a3be during
its detailed route (d12a3be changes no file that the tile's flow reads), and
every later step ran at d12a3be. Both levels read SIGNOFF PASS, and the run met the
release targets of the clock trees and of the block's power. Its `make
signoff` still failed, in the top's flat timing script, which read a
variable that 58be672 had removed; commit 4dcdff2 fixes the script and its
flat timing passed on r25's databases afterwards. So r25 is not a release,
and no release 1.1 commit exists yet. In the tile the 128 bank entry gates
drive their eight flops directly and hang one level above the leaves of the
ungated tree, ten of the eleven stage gates get BUFx2 delays ahead of their
clock pins, the tree uses BUFx8 and BUFx12 with no dummy loads, and the
clock nets above the flops route under double spacing. At the top the nine
trunk nets run on M6 under their own rule, and the spine's tap sits at the
root with its delays aimed at the routed trunk. The table gives release
1.0's figures and r25's, each from the sign-off run or project check of
that run unless it names another.

| target | limit | release 1.0 (240f4c8, r18) | r25 (d12a3be), not a release |
|---|---|---|---|
| sign-off, tile `vcn_tile` | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed | SIGNOFF PASS, 26 checks passed |
| sign-off, top `vcn` | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 28 checks passed |
| mixed-sparsity throughput | at least 0.9 groups per cycle | 0.934 (bench run `test=mixed`) | 0.939 (sign-off's bench) |
| forward latency | at most 9 cycles | 15 (bench), 22 (model, worst of 8 seeds); 7 cycles only at 0.869 groups per cycle, depth 6 (model, r19), open | 20 (bench); open |
| tile setup and hold at sign-off | 0 | setup +6.90 ps (SS), hold +6.11 ps (FF) | setup +4.16 ps (SS), hold +7.45 ps (FF) |
| top setup and hold at sign-off | 0 | setup +6.2 ps (SS), hold +10.3 ps (FF) | setup +29.8 ps (SS), hold +10.4 ps (FF) |
| flat timing | 0 | setup +15.4 ps (SS), hold +3.9 ps (FF), on a register-file data input into `u_tile0` | setup +0.3 ps (SS) on a lane result input into `u_tile6`, hold +8.1 ps (FF), by `flat_timing.tcl` of 4dcdff2 after the run (the run's own flat step failed) |
| tile outline (goal) | at most 8,260 um2 | 78.192 x 105.57 um, 8,254.7 um2 | 78.192 x 105.57 um, 8,254.7 um2 |
| top outline (goal) | at most 89,400 um2 | 750.06 x 119.07 um, 89,309.6 um2 | 750.06 x 119.07 um, 89,309.6 um2 |
| tile utilization | 52% routed | 51.58% with taps (51.08% without) | 49.10% with taps (48.61% without) |
| channels | at most 10 um | 3.996 um (end margins 20.9 um) | 3.996 um (end margins 20.9 um) |
| SLVT share | at most 25% | tile 0.7%, top 0.7% | tile 0.2%, top 1.3% |
| tile insertion delay, skew | 590 ps, 100 ps | 231.3 to 338.4 ps, 67.4 ps at SS | 254.5 to 330.5 ps, 36.0 ps at SS; 20.4 ps at FF (target 50 ps) |
| top insertion delay, skew | 590 ps (700 on `axi_clk`), 100 ps | `clk` 421.2 to 540.6 ps, 93.4 ps; `axi_clk` 454.5 to 514.4 ps, 1.9 ps (SS, through the tile views) | `clk` 413.9 to 487.1 ps, 50.4 ps at SS, 29.3 ps at FF (target 75 ps); `axi_clk` 410.8 to 464.6 ps, 1.5 ps |
| static IR drop, tile | 0.5% | VDD 0.284%, VSS 0.284% at 28.9 mW | VDD 0.29%, VSS 0.29% at 26.0 mW |
| static IR drop, top | 2.0% | VDD 1.68%, VSS 1.82% at 255.9 mW | VDD 1.52%, VSS 1.65% at 234.4 mW |
| IR drop per instance, sum of the levels | 2.5% | 2.106% (VSS, `u_tile1`) | 1.939% (VSS, `u_tile1`) |
| IR drop per instance, flat, 1.0 times power | 2.5% | worst VSS 1.986% (`u_tile1`), VDD 1.693% (`u_tile2`) | worst VSS 1.833% (`u_tile3`), VDD 1.596% (`u_tile2`) |
| IR drop per instance, flat, 1.2 times power | 3% | worst VSS 2.383% (`u_tile1`), VDD 2.032% (`u_tile2`) at 307.0 mW, along the north edge 45 to 53 um from the nearest VSS bump | worst VSS 2.233% (`u_tile3`), VDD 1.945% (`u_tile2`) at 285.53 mW (1.2181 times, from `make steady-power`) |
| scan | every chain flushed | tile 8 chains of 580, top 72 chains, 836 cycles | tile 8 chains of 580, top 72 chains, 836 cycles |
| RTL coverage | 90% lines and branches | top 100% and 99.3%, tile 100% and 100%; passed again in r18 | top 100% and 99.3%, tile 100% and 100% |
| mutants | 26 of 30, 14 of 20 control | top 28 and 20, tile 30 and 20 (f04, r09); passed again in r18 | top 28 of 30 and 20 of 20, tile 30 of 30 and 20 of 20 |
| tile clock tree cells (power virus, TT) | at least 30% below 5.59 mW (release target) | 5.59 mW, 1,097 cells | 2.70 mW, 232 cells, 52% less |
| tile `clock_power_mw`, power | - | 5.71 mW, 28.87 mW | 2.87 mW, 25.96 mW |
| trunk's nine sinks, routed, before any ECO | within 10 ps (release target) | 43.3 ps (SS), 36.9 ps (FF) | 4.9 ps (SS), 4.4 ps (FF) |
| block power (power virus, TT) | at least 4% below 255.86 mW (release target) | 255.86 mW | 234.40 mW, 8.4% less |

Figures of earlier runs are in the run table (`runs/index.rst`), and
`runs/signoff.csv` holds r25's figures, recorded by `signoff run --record`.

## Closed and open

Closed:

- specification, interface note, integration notes and the design review
  table, each row naming the test or run that covers it (`doc/`);
- reference model with its tests, which reproduces the plan's throughput by
  depth, found the power-virus sequence (214 switch flips per cycle) and
  measured three ways of reserving staging slots at acceptance (r14);
- full RTL at `STAGE_DEPTH` 4, frozen at commit 0883505 and changed since
  only for the reset paths across the two clock domains (commit 76ede38,
  design review R27), and a testbench of ten runs written from the
  specification, passing at both levels under `signoff`, with coverage and
  mutants within the bars;
- a four-state reset check with no unknown control output after reset;
- constraints for both modes at both levels;
- both levels routed, with the tile's hold ECO and the top's trunk ECO, scan
  chains traced and flushed at both levels, insertion and skew within limits,
  the outline goals met, IR drop within every share, per tile instance at 1.0
  and at 1.2 times the power-virus power, and the hand-off views (`make
  views`), all from one clean `make signoff` (r18);
- the tile's own VDD drop: 0.550% (r16) and 0.520% (r17) with a strap pair
  missing at one edge, 0.284% once both strap sets were centred in the core
  (r18).

Open, listed in `signoff/pending`:

- the nine-cycle forward bound, which conflicts with the throughput target:
  three ways of reserving staging slots at acceptance (r14) and a fourth that
  counts the offered group's own mask and returns each credit on the lane's
  transfer (r19, a nine-cycle credit loop) hold every group to seven cycles,
  but reach at most 0.6402 groups per cycle at depth 4 and 0.8690 at depth 6
  in the reference model (the plan, section Forward latency).

Open for the next release, with the run that gave each figure:

- one clean `make signoff`: r25 failed only in its flat timing step, whose
  script is fixed in commit 4dcdff2 and passed on r25's databases; a full
  run at a commit with the fix has not been made, so there is no release
  1.1 commit;
- the tile's setup at SS, +4.16 ps, 2.74 ps below r18's on a `bcast_in` to
  `bcast_out` feedthrough (r23 and r25, the same layout), with its cause not
  traced;
- the flat setup at SS, +0.3 ps on a lane result input into `u_tile6` (r25)
  against +15.4 ps in r18, with its cause not traced.

Met in r25, with both levels SIGNOFF PASS:

- the trunk's nine sinks 4.9 ps (SS) and 4.4 ps (FF) apart on the routed,
  extracted top before any ECO, against 10 ps (r18 43.3 and 36.9 ps);
- the top's `clk` skew 50.4 ps at SS against 75 ps (r18 93.4 ps), insertion
  413.9 to 487.1 ps;
- the block's power-virus power 234.40 mW, 8.4% below 255.86 mW against 4%;
- the tile's skew 36.0 ps at SS against 50 ps (r18 67.4 ps), and its clock
  tree cells 2.70 mW against 5.59 mW (52% less, against 30%);
- `make ir-virus` at 1.2 times the larger of the steady-window and the
  whole-run power, run by `make signoff` for the first time: 1.2181 times
  sign-off's power (the window at 1.0151 times the whole run), worst VSS
  2.233% at 285.53 mW against 3%;
- the hand-off views, 50 of them with their manifest, named by the run and
  commit d12a3be.

Known weaknesses:

- Two mutants survive at the top (4 and 17 of the current draw, in the kept
  stage-5 setting of `rtl/vcn_settings.sv`). They change only switches that
  carry inactive elements, which reach no port, so no port-level test can
  catch them. The counters' saturation needs 2^32
  events and is not reached by any run.
- The bench's power-virus flip count comes from its own settings model, not
  from the design, which shows no settings at its ports.
- Sign-off's power averages the power-virus run from time zero, reset and
  drain included, not over the bench's steady window (211.5 to 3025.5 ns in
  r25). `make steady-power` measured the window at 1.0151 times the whole
  run on r25's top (226.99 against 223.61 mW, its own analysis at TT, 99.73%
  of nets annotated), and `make ir-virus` scales sign-off's tables by 1.2
  times the larger of the two.
- The flat IR runs give every tile copy the cell powers of the one tile run,
  and leave out the package and the decap; they are static only.
- The tile's bank gates are moved after the builder has balanced its trees,
  so the builder never sees the load they add to the eight nets that carry
  them; the stage gate delays are set after the move (r23).
- The trunk ECO only speeds buffers up (SLVT twins), so it stops where the
  buffers on the latest sink's path also move the spine. In r25 it took the
  nine sinks from 4.9 to 3.2 ps at SS and from 4.4 to 2.3 ps at FF with two
  swaps, and moved `axi_clk` to within 0.2 ps of the tiles' mean with 18.
- The flat timing script joins the SPEF of nets that cross a tile's edge by
  its own reader, because `read_spef -path` leaves their far side without
  wire.
- Both shift SDCs hold every clock gate's SE pin at 0, since OpenSTA passes
  no clock edge through a gate whose SE is 1. Before commit 58be672 shift-mode
  sign-off timed only the tile's 128 ungated pointer flops of 4,640. OpenSTA
  warns (STA-1521) on each of the 139 pins that the constant from `scan_en`
  differs, and keeps the 0.
- Zero-delay simulation cannot show a transfer split by a reset that falls in
  mid-cycle. The bench runs `reset_cross_issue` and `reset_cross_axi` check at
  the ports that the readies hold to their own clock's edge and that the
  transfer then completes once, which fails on the RTL before commit 76ede38.
  A fall within the internal reset delay of an edge is taken one edge later,
  and each registered copy of the other domain's reset can go metastable on a
  fall that lands on its edge; neither is simulated.
- STALL_TAG_FIFO counts the cycle in which `rst_n` falls, and no run reads it
  with the tag FIFO full at that edge.
- The layout figures hold only the channels between tiles to 10 um. The end
  margins (about 20.9 um), which the bump grid sets, are reported without a
  limit and fail only if negative.
- The scan flush runs in two-state Verilator with zero delay: X and shift hold
  are left to the trace and to timing analysis.
- `scripts/check_xprop.py` rewrites two array assignments of
  `rtl/vcn_settings.sv` into loops in a scratch copy, because Icarus 13 cannot
  read them.
- r18's view manifest has no run name and names commit b87ea00 "with
  uncommitted changes", which are the `runs/signoff.csv` that `--record`
  wrote. `make signoff` now names the run (`SIGNOFF_RUN`) and that file, and
  the manifest fails on any other change to the checkout, as r25's manifest
  shows.
- The flow-only hold uncertainty on the tiles' clock pins is 34 ps
  (`constraints/vcn.sdc`), sized from r12's and r20's shifts between global
  route and extraction. In r25 the top's repair after the tree found 6,721
  endpoints and inserted 1,818 hold buffers, where r24 inserted 11,013 for
  nearly the same endpoints on the same tile; the cause of the difference
  was not traced, and whether 34 ps is more than sign-off needs has not
  been measured.
- The stage gates' delays are chosen gate by gate, not along the pipeline
  (review row R21), and the bank gates are still 12 to 21 per tap (R16).
  The later stage clocks raise the hold that the tile's inputs ask of the
  top (r23).
- The spine's delay step is about 12 ps at SS, so its aim is met only to
  within half a step (r25: 4.6 ps early at SS, 9.6 ps at FF).

RTL freeze: the RTL was frozen at commit 0883505. Commit 76ede38 changed it
after freeze for the reset paths across the clock domains, with the report
that gave the reason named in its message, and commit 2f2cef1 corrects one
comment of it. Any later RTL change needs a reason from a report, a review
or a failing test, named in its commit.

The commits after r25's d12a3be change documents, the run records, one RTL
comment, and the project's flat timing and shift timing scripts (4dcdff2,
and cebc675, which moves their shared session code into
`scripts/session.tcl`; its reports on r25's databases are unchanged).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, ten runs |
| `model/` | reference model in Python, with pytest tests |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configurations, Tcl hooks and floorplan scripts of the tile and the top |
| `scripts/` | the project's own checks and the hand-off views |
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

The test command is `bash .ci/run`, which checks its tools (installing
Icarus and pytest where they are missing) and runs `make ci`:

- `make model`: the reference model's tests;
- `make xprop`: a four-state Icarus run in which no control output may be
  unknown after reset;
- `make bench`: `signoff run --only lock,design,bench,coverage,mutants` at both
  levels;
- `make flow-ci`: the tile through placement with its floorplan, scan and
  constraint checks (each shown failing on its bad input), its views, and the
  top's synthesis;
- `make early`: `signoff run --early` at both levels;
- `make shift-timing` and `shift-timing-bad-input` on the placed tile, and
  `make views-sdc-bad-input`.

`make signoff` runs outside CI. It builds both levels from synthesis to GDS,
runs `signoff` with `--record` at both levels, the project's own checks of the
results, and the hand-off views. Steps whose inputs are ready run side by
side, within 15 threads:

1. The tile's flow, its hold ECO and its views (8 threads).
2. The tile's sign-off (`-j 5`) and its scan and layout checks beside the
   top's flow and trunk ECO (6 threads), which needs only the tile's views
   and GDS.
3. The top's scan, flat timing, clock and layout checks once the top is
   built, and the top's sign-off (`-j 9`) once the tile's sign-off has
   ended, because its `levels` check reads the tile's report.
4. The IR checks (`ir-map`, `ir-flat`, `steady-power`, `ir-virus`) once the
   top's sign-off has ended, since they read both levels' sign-off folders,
   then the views.

Every step runs even if another reports a miss, unless a flow step that it
needs has failed. Each step writes its own log under `build/logs/signoff`,
and the target fails at the end, naming every step that failed or could not
run. The view manifest names the run (`SIGNOFF_RUN`, by default its start
time) and accepts `runs/signoff.csv` as the only change to the checkout. Run
r18 took 3 h 13 min with every step in turn. Run r25 took 3 h 29 min side
by side: the tile's flow 52 minutes, the top's flow 1 h 26 min beside the
tile's sign-off (14 minutes) and checks, the top's sign-off 40 minutes
beside its checks, the IR checks 29 minutes with the steady power, and the
views 2 minutes. The project's checks of the results are:

| target | check |
|---|---|
| `make scan-tile`, `scan-top`, `scan-bad-input` | traces every scan chain of a final netlist, writes the chain list, and flushes a stream through every chain in Verilator |
| `make flat-timing`, `flat-bad-input` | times the top flat with all eight tiles in OpenSTA, both modes at SS and FF, from the mean clock arrival over every register |
| `make ir-flat`, `ir-flat-bad-input` | the flat IR run of the plan's Power grid section: every tile copy's cells and grid under the top mesh, power-virus currents, each instance held to 2.5% and drawn |
| `make activity`, `activity-bad-input` | checks that sign-off's power-virus tables belong to the databases and to each other, and prints the switch flips and the power of each level |
| `make ir-virus`, `ir-virus-bad-input` | the flat IR run at 1.2 times the power-virus power against 3% per rail, with the cells under each instance's worst node |
| `make steady-power`, `steady-power-bad-input` | the power virus's power over the bench's steady window and over the whole run, by its own gate-level simulation and OpenSTA at TT on the routed netlists; `ir-virus` takes its scale from it |
| `make ir-map`, `ir-map-bad-input` | adds the top's drop at each tile instance to the tile's own map and holds the sum to 2.5% |
| `make -C flow tile-figures`, `top-figures`, `figures-bad-input` | utilization, SLVT share and channel widths |
| `make -C flow tile-clock-report`, `top-clock-report`, `tile-clock-bad-input`, `top-clock-bad-input` | insertion delay and skew at every corner, the top's through the tile views |
| `make shift-timing`, `shift-timing-bad-input` | times the tile in shift mode at SS and FF with the committed SDC and fails unless every register sees a rising `scan_clk` edge and every SI pin has a setup and a hold path |
| `make views`, `views-bad-input`, `views-sdc-bad-input` | the hand-off views of both levels with a manifest (`doc/integration.rst`); the top's SDC for its timing views drops the flow-only hold margin by what the line sets |

`make sim TEST=mixed` runs one bench run locally. The flow writes to `build/`,
which is best made a link to a cache folder outside the checkout. The
sign-off configurations take the tile's results folder from a variable, so
`signoff run signoff/vcn_tile.toml -D results=PATH` judges a kept build.
