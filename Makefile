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
        signoff clean

all: signoff

include scripts/scan.mk
include scripts/ir.mk
include scripts/flat.mk
include scripts/activity.mk
include scripts/views.mk

# CI
ci: model xprop bench flow-ci early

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
tile-synth tile-place top-place flow-ci:
	$(MAKE) -C flow $@

early: flow-ci
	$(SIGNOFF) run signoff/vcn_tile.toml -j $(JOBS) --early build/flow/vcn_tile/results/3_place.odb --out build/signoff/early/vcn_tile
	$(SIGNOFF) run signoff/vcn.toml -j $(JOBS) --early build/flow/vcn/results/1_2_yosys.v --out build/signoff/early/vcn

# FULL SIGN-OFF, outside CI
# Both levels to GDS, sign-off of each, the project's own checks of the
# routed netlists and drop maps, and the hand-off views. Each step runs even if sign-off reports a
# miss, and the target fails at the end if any of them failed. Both sign-off
# runs write their figures to runs/signoff.csv (--record), for committing.
signoff: xprop
	$(MAKE) -C flow all
	status=0; \
	$(SIGNOFF) run signoff/vcn_tile.toml -j $(JOBS) --record || status=1; \
	$(MAKE) scan-tile scan-bad-input || status=1; \
	$(SIGNOFF) run signoff/vcn.toml -j $(JOBS) --record || status=1; \
	$(MAKE) scan-top flat-timing ir-map ir-flat ir-virus || status=1; \
	$(MAKE) -C flow top-clock-report tile-figures top-figures || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

clean:
	rm -rf build/sim build/signoff
