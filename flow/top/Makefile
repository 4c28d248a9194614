FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD ?= $(REPO_DIR)/build/flow/vcn

# Six threads for every top run, whatever the caller passes.
override NUM_CORES := 6

# The platform's own list is replaced: DFFHQx4 has no scan twin, and SLVT
# cells are kept out of synthesis so that they enter only through repair.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE := $(PLATFORM_DONT_USE) *_ASAP7_75t_SL

TILE_VIEWS ?= $(REPO_DIR)/build/flow/vcn_tile/views

TOP_MAKE = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(REPO_DIR)/flow/top/config.mk \
  NUM_CORES=$(NUM_CORES) \
  TILE_VIEWS=$(TILE_VIEWS) \
  WORK_HOME=$(TOP_BUILD) \
  RESULTS_DIR=$(TOP_BUILD)/results \
  LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_BUILD)/reports \
  OBJECTS_DIR=$(TOP_BUILD)/objects

.PHONY: top-synth top-geometry top-floorplan top-place top-report top-cts top-global-route top-route top-clean

top-synth:
	$(TOP_MAKE) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

top-geometry:
	$(PYTHON) $(REPO_DIR)/flow/top/floorplan.py --tile-lef $(TILE_VIEWS)/vcn_tile.lef --out $(TOP_BUILD)/floorplan \
	  --sources $(REPO_DIR)/signoff/vcn_power.toml

top-floorplan: top-synth top-geometry
	$(TOP_MAKE) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" floorplan
	ODB=$(TOP_BUILD)/results/2_floorplan.odb SOURCES=$(REPO_DIR)/signoff/vcn_power.toml \
	  openroad -exit -no_init $(REPO_DIR)/flow/top/check_sources.tcl

top-place: top-floorplan
	$(TOP_MAKE) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" place

# CLOCK TREE TO GDS
# The flow's own makefile does not track the hooks, so a changed hook clears
# the tree and every stage after it.
CTS_HOOKS := $(wildcard $(REPO_DIR)/flow/*_cts.tcl $(REPO_DIR)/flow/top/*_cts.tcl $(REPO_DIR)/flow/top/clock_*.tcl)

top-cts: top-place
	for hook in $(CTS_HOOKS); do \
	  test $(TOP_BUILD)/results/4_1_cts.odb -nt $$hook || { $(TOP_MAKE) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" clean_cts; break; }; \
	done
	$(TOP_MAKE) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" cts

top-global-route: top-cts
	$(TOP_MAKE) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" grt

top-route: top-global-route
	$(TOP_MAKE) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" route finish
	test -s $(TOP_BUILD)/results/6_final.odb
	test -s $(TOP_BUILD)/results/6_final.gds
	test -s $(TOP_BUILD)/results/6_final.v

# TRUNK ECO
# On the routed top, trunk and tap delay buffers are swapped to their SLVT
# twins until the tile pins are even (eco_trunk.tcl). The routed database and
# SPEF are kept as the ECO's input, so the stage gives the same result when it
# is run again.
.PHONY: top-eco
top-eco: top-route
	test -s $(TOP_BUILD)/results/6_1_fill_routed.odb || cp $(TOP_BUILD)/results/6_1_fill.odb $(TOP_BUILD)/results/6_1_fill_routed.odb
	test -s $(TOP_BUILD)/results/6_final_routed.spef || cp $(TOP_BUILD)/results/6_final.spef $(TOP_BUILD)/results/6_final_routed.spef
	test -s $(TOP_BUILD)/results/6_1_fill_routed.sdc || cp $(TOP_BUILD)/results/6_final.sdc $(TOP_BUILD)/results/6_1_fill_routed.sdc
	$(TOP_MAKE) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" run RUN_SCRIPT=$(REPO_DIR)/flow/top/eco_trunk.tcl RUN_LOG_NAME_STEM=6_eco_trunk
	grep -q 'FLW-0977' $(TOP_BUILD)/logs/6_eco_trunk.log
	$(TOP_MAKE) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" do-6_report do-gds
	test -s $(TOP_BUILD)/results/6_final.odb
	test -s $(TOP_BUILD)/results/6_final.gds

# CLOCK TREE LIMITS
# Insertion from each clock pin to every register, the tiles' through their
# views, and skew, at every corner.
CLOCK_STAGE ?= 6_final
CLOCK_LIMITS ?= clk:590 axi_clk:700
CLOCK_TAG ?=

.PHONY: top-clock-report top-clock-bad-input
top-clock-report:
	for entry in $(CLOCK_LIMITS); do \
	  clock=$${entry%%:*}; result=$(TOP_BUILD)/reports/clock_tree_$(CLOCK_STAGE)_$${clock}$(CLOCK_TAG).txt; rm -f $$result; \
	  $(TOP_MAKE) run RUN_SCRIPT=$(REPO_DIR)/scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_tree_$(CLOCK_STAGE)_$$clock \
	    CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_NAME=$$clock INSERTION_LIMIT=$${entry##*:} SKEW_LIMIT=100 CLOCK_RESULT=$$result; \
	  cat $$result; grep -q '^PASSED' $$result || exit 1; \
	done

# The report must fail on a limit below the measured tree
top-clock-bad-input:
	! $(MAKE) top-clock-report CLOCK_LIMITS=clk:100 CLOCK_TAG=_bad
	grep -q '^FAILED.*insertion' $(TOP_BUILD)/reports/clock_tree_$(CLOCK_STAGE)_clk_bad.txt

# CLOCK TRUNK
# The nine sinks' arrivals at SS and FF against their limit, and the trunk's
# wires by layer, from a stage's SPEF (TRUNK_SPEF names another) or else its
# global routes.
TRUNK_STAGE ?= 6_final
TRUNK_SPREAD_LIMIT ?= 10
TRUNK_RESULT ?= $(TOP_BUILD)/reports/trunk_$(TRUNK_STAGE).txt

.PHONY: top-trunk-report top-trunk-bad-input
top-trunk-report:
	rm -f $(TRUNK_RESULT)
	$(TOP_MAKE) run RUN_SCRIPT=$(REPO_DIR)/flow/top/trunk_report.tcl RUN_LOG_NAME_STEM=trunk_$(TRUNK_STAGE) \
	  TRUNK_STAGE=$(TRUNK_STAGE) TRUNK_SPREAD_LIMIT=$(TRUNK_SPREAD_LIMIT) TRUNK_RESULT=$(TRUNK_RESULT)
	cat $(TRUNK_RESULT)
	grep -q '^PASSED' $(TRUNK_RESULT)

# The report must fail on a limit below the measured spread and on a stage
# that has no database.
top-trunk-bad-input:
	! $(MAKE) top-trunk-report TRUNK_SPREAD_LIMIT=0 TRUNK_RESULT=$(TOP_BUILD)/reports/trunk_bad_limit.txt
	grep -q '^FAILED.*apart' $(TOP_BUILD)/reports/trunk_bad_limit.txt
	! $(MAKE) top-trunk-report TRUNK_STAGE=4_missing TRUNK_RESULT=$(TOP_BUILD)/reports/trunk_missing.txt
	grep -q '^FAILED.*cannot read' $(TOP_BUILD)/reports/trunk_missing.txt

top-report:
	$(TOP_MAKE) run RUN_SCRIPT=$(REPO_DIR)/flow/top/report.tcl RUN_LOG_NAME_STEM=top_report
	QT_QPA_PLATFORM=offscreen klayout -z -r $(REPO_DIR)/flow/layout_image.py \
	  -rd shapes=$(TOP_BUILD)/reports/top_place_shapes.txt -rd out=$(TOP_BUILD)/reports/top_place.png \
	  -rd width=2400 -rd height=400 -rd note="the placed top, build/flow/vcn/results/3_place.odb"

top-clean:
	rm -rf $(addprefix $(TOP_BUILD)/,results logs reports objects floorplan)
