# Pordoi-VCN build, tests and sign-off. Results go to build/.

JOBS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := vcn_tile vcn

RTL := rtl/vcn_pkg.sv $(filter-out rtl/vcn_pkg.sv,$(wildcard rtl/*.sv))
TB := tb/vcn_tb_pkg.sv tb/vcn_tb.sv
CELL_MODELS := $(wildcard tb/models/*.v)
TEST ?= smoke

.PHONY: all ci model xprop sim bench early tile-synth tile-place top-place flow-ci \
        tile-figures top-figures top-clock-report signoff clean

all: signoff

include scripts/scan.mk
include scripts/ir.mk
include scripts/flat.mk
include scripts/activity.mk
include scripts/steady_power.mk
include scripts/views.mk
include scripts/shift_timing.mk

# CI
ci: model xprop bench flow-ci early views-sdc-bad-input shift-timing shift-timing-bad-input

# REFERENCE MODEL
model:
	$(PYTHON) -m pytest -q model/tests

# LOCAL SIMULATION
build/sim/Vvcn_tb: $(RTL) $(TB) $(CELL_MODELS)
	mkdir -p build/sim
	verilator --binary --timing -Wno-fatal -j $(JOBS) --top-module vcn_tb \
	  -Mdir build/sim/obj $(RTL) $(CELL_MODELS) $(TB) -o ../Vvcn_tb

sim: build/sim/Vvcn_tb
	build/sim/Vvcn_tb +test=$(TEST)

# FOUR-STATE RESET CHECK
xprop:
	$(PYTHON) scripts/check_xprop.py

# SIGN-OFF GROUPS RUN IN CI
# Coverage joined them at RTL freeze (commit 0883505).
bench:
	$(SIGNOFF) run signoff/vcn_tile.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci/vcn_tile
	$(SIGNOFF) run signoff/vcn.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci/vcn

# FLOW
# The tile flow and its checks (floorplan, scan and placement targets), the
# tile's views and the top's synthesis.
tile-synth tile-place top-place flow-ci tile-figures top-figures top-clock-report:
	$(MAKE) -C flow $@

early: flow-ci
	$(SIGNOFF) run signoff/vcn_tile.toml -j $(JOBS) --early build/flow/vcn_tile/results/3_place.odb --out build/signoff/early/vcn_tile
	$(SIGNOFF) run signoff/vcn.toml -j $(JOBS) --early build/flow/vcn/results/1_2_yosys.v --out build/signoff/early/vcn

# FULL SIGN-OFF, outside CI
# Both levels to GDS, sign-off of each, the project's own checks of the
# routed netlists and drop maps, and the hand-off views. Each step runs even if
# another reports a miss, and the target fails at the end, naming every step
# that failed or could not run. Both sign-off runs write their figures to
# runs/signoff.csv (--record), for committing.
#
# Steps whose inputs are ready run side by side, each with its own log in
# SIGNOFF_LOGS. The top's sign-off reads the tile's report (check levels), the
# IR checks and the views read both sign-off folders, and the top's scan check
# reuses the cell models that the tile's builds, so those wait. The threads of
# what can run together stay within 15:
#   tile flow                                 8
#   tile sign-off, tile checks, top flow      5 + 4 + 6
#   tile sign-off, top checks                 5 + 6
#   top sign-off, top checks                  9 + 6
#   IR checks (steady power 4), top checks    4 + 6
#   views                                     4
SIGNOFF_LOGS := build/logs/signoff
SIGNOFF_TILE_JOBS := 5
SIGNOFF_TOP_JOBS := 9
SIGNOFF_RUN ?= make signoff started $(shell date -u '+%Y-%m-%d %H:%M UTC')
SIGNOFF_STEPS := tile-flow tile-signoff tile-checks top-flow top-signoff top-checks ir-checks views

# The shell below starts each step with make's own command rather than
# $(MAKE), so that make -n prints the schedule and runs nothing. Every step
# is serial inside (-j1), whatever the caller passed.
SIGNOFF_STEP = $(MAKE_COMMAND) -j1 --no-print-directory -f $(firstword $(MAKEFILE_LIST))

signoff: xprop
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	@step() { \
	  echo "$$(date -u +%H:%M:%S) $$1 started, log $(SIGNOFF_LOGS)/$$1.log"; \
	  $(SIGNOFF_STEP) signoff-$$1 SIGNOFF_RUN="$(SIGNOFF_RUN)" > $(SIGNOFF_LOGS)/$$1.log 2>&1; \
	  status=$$?; echo $$status > $(SIGNOFF_LOGS)/$$1.status; \
	  echo "$$(date -u +%H:%M:%S) $$1 ended with exit status $$status"; return $$status; \
	}; \
	if step tile-flow; then \
	  step tile-signoff & tile_signoff=$$!; \
	  step tile-checks & tile_checks=$$!; \
	  step top-flow & top_flow=$$!; \
	  wait $$tile_checks; \
	  if wait $$top_flow; then \
	    step top-checks & top_checks=$$!; \
	    wait $$tile_signoff; \
	    step top-signoff & top_signoff=$$!; \
	    wait $$top_signoff; \
	    step ir-checks & ir_checks=$$!; \
	    wait $$top_checks $$ir_checks; \
	    step views; \
	  fi; \
	  wait; \
	fi; \
	failed=; \
	for name in $(SIGNOFF_STEPS); do \
	  test -f $(SIGNOFF_LOGS)/$$name.status || { echo "$$name not run"; failed="$$failed $$name"; continue; }; \
	  test "$$(cat $(SIGNOFF_LOGS)/$$name.status)" = 0 || failed="$$failed $$name"; \
	done; \
	test -z "$$failed" || { echo "make signoff FAILED in:$$failed (logs in $(SIGNOFF_LOGS))"; exit 1; }; \
	echo "make signoff PASSED: $(SIGNOFF_STEPS)"

# SIGN-OFF STEPS
# A flow step stops at its first failure. A check step runs every target
# (-k) and fails if any of them failed.
.PHONY: $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff-tile-flow:
	$(MAKE) -C flow tile-eco
	$(MAKE) -C flow tile-views

signoff-tile-signoff:
	$(SIGNOFF) run signoff/vcn_tile.toml -j $(SIGNOFF_TILE_JOBS) --record

signoff-tile-checks:
	$(MAKE) -k scan-tile scan-bad-input tile-figures shift-timing shift-timing-bad-input

signoff-top-flow:
	$(MAKE) -C flow top-eco

signoff-top-signoff:
	$(SIGNOFF) run signoff/vcn.toml -j $(SIGNOFF_TOP_JOBS) --record

signoff-top-checks:
	$(MAKE) -k scan-top flat-timing top-clock-report top-figures

signoff-ir-checks:
	$(MAKE) -k ir-map ir-flat steady-power ir-virus

signoff-views:
	$(MAKE) views VIEWS_RUN="$(SIGNOFF_RUN)" VIEWS_RECORDED=runs/signoff.csv

clean:
	rm -rf build/sim build/signoff
