FLOW_HOME ?= /opt/orfs/flow

# Eight threads for every tile run, whatever the caller passes.
override NUM_CORES := 8
REPO_DIR := $(abspath ..)
PYTHON ?= python3

# The platform's own list is replaced: DFFHQx4 has no scan twin, and SLVT
# cells are kept out of synthesis so that they enter only through repair.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE := $(PLATFORM_DONT_USE) *_ASAP7_75t_SL

TILE_BUILD := $(REPO_DIR)/build/flow/vcn_tile
TILE_MAKE = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(REPO_DIR)/flow/tile/config.mk \
  NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(TILE_BUILD) \
  RESULTS_DIR=$(TILE_BUILD)/results \
  LOG_DIR=$(TILE_BUILD)/logs \
  REPORTS_DIR=$(TILE_BUILD)/reports \
  OBJECTS_DIR=$(TILE_BUILD)/objects

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-report tile-ci-checks tile-ci tile-bad-input tile-clean

# TILE STAGES
tile-synth:
	$(TILE_MAKE) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

tile-floorplan: tile-synth
	$(TILE_MAKE) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" floorplan

tile-global-place: tile-floorplan
	$(TILE_MAKE) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" $(TILE_BUILD)/results/3_3_place_gp.odb

tile-place: tile-floorplan
	$(TILE_MAKE) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" place

tile-report:
	$(TILE_MAKE) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" run \
	  RUN_SCRIPT=$(REPO_DIR)/flow/tile/report_place.tcl RUN_LOG_NAME_STEM=report_place

# CI
# The checks write their verdict to a file, because the flow's run target
# pipes the tool through tee and loses its exit status.
CI_STAGE ?= 3_place
CI_SDC ?= $(REPO_DIR)/constraints/vcn_tile.sdc
CI_RESULT ?= $(TILE_BUILD)/reports/ci_checks.txt

tile-ci-checks:
	rm -f $(CI_RESULT)
	$(TILE_MAKE) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" run \
	  RUN_SCRIPT=$(REPO_DIR)/flow/tile/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	  CI_STAGE=$(CI_STAGE) CI_SDC=$(CI_SDC) CI_RESULT=$(CI_RESULT)
	cat $(CI_RESULT)
	grep -q '^PASSED' $(CI_RESULT)

tile-ci: tile-place
	$(MAKE) tile-ci-checks
	$(PYTHON) $(REPO_DIR)/scripts/check_floorplan.py --level vcn_tile

# The checks must fail on the bad inputs kept in tests/cases, and on the
# database from global placement, which is not yet legal or connected.
tile-bad-input:
	! $(MAKE) tile-ci-checks CI_SDC=$(REPO_DIR)/tests/cases/vcn_tile_bad.sdc CI_RESULT=$(TILE_BUILD)/reports/ci_checks_bad.txt
	grep -q 'match nothing' $(TILE_BUILD)/reports/ci_checks_bad.txt
	grep -q 'unconstrained endpoints' $(TILE_BUILD)/reports/ci_checks_bad.txt
	! $(MAKE) tile-ci-checks CI_STAGE=3_3_place_gp CI_RESULT=$(TILE_BUILD)/reports/ci_checks_global.txt
	grep -q 'illegal placement' $(TILE_BUILD)/reports/ci_checks_global.txt
	grep -q 'supply pins unconnected' $(TILE_BUILD)/reports/ci_checks_global.txt
	! $(PYTHON) $(REPO_DIR)/scripts/check_floorplan.py --dump $(REPO_DIR)/tests/cases/check_floorplan_bad.json > $(TILE_BUILD)/reports/check_floorplan_bad.txt
	grep -q '^FAILED.*pins/sides.*chains' $(TILE_BUILD)/reports/check_floorplan_bad.txt

tile-clean:
	rm -rf $(TILE_BUILD)

# TOP LEVEL
.PHONY: flow-ci top-synth top-geometry top-floorplan top-place top-report all
flow-ci: tile-ci

top-synth top-geometry top-floorplan top-place top-report:
	$(MAKE) -C top $@

all:
	@echo "The flow stops at placement for now: no clock tree, routing or GDS yet" >&2
	@exit 1
