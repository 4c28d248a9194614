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

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-report tile-views tile-ci-checks tile-ci tile-bad-input tile-clean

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
	QT_QPA_PLATFORM=offscreen klayout -z -r $(REPO_DIR)/flow/layout_image.py \
	  -rd shapes=$(TILE_BUILD)/reports/tile_place_shapes.txt -rd out=$(TILE_BUILD)/reports/tile_place.png \
	  -rd width=620 -rd height=780 -rd note="the placed tile, build/flow/vcn_tile/results/3_place.odb"

# TILE ROUTING
# Clock tree to GDS from the placed tile, on threads of its own.
ROUTE_CORES ?= 8
TILE_ROUTE_MAKE = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(REPO_DIR)/flow/tile/config.mk \
  NUM_CORES=$(ROUTE_CORES) \
  WORK_HOME=$(TILE_BUILD) \
  RESULTS_DIR=$(TILE_BUILD)/results \
  LOG_DIR=$(TILE_BUILD)/logs \
  REPORTS_DIR=$(TILE_BUILD)/reports \
  OBJECTS_DIR=$(TILE_BUILD)/objects \
  DONT_USE_CELLS="$(PLATFORM_DONT_USE)"

.PHONY: tile-cts tile-global-route tile-route tile-stage-report tile-clock-report tile-clock-bad-input

# The flow's own makefile does not track the hooks, so a changed hook clears
# the tree and every stage after it.
CTS_HOOKS := $(REPO_DIR)/flow/pre_cts.tcl $(REPO_DIR)/flow/post_cts.tcl \
  $(addprefix $(REPO_DIR)/flow/tile/,pre_cts.tcl post_cts.tcl clock_banks.tcl clock_stages.tcl)

tile-cts: tile-place
	for hook in $(CTS_HOOKS); do \
	  test $(TILE_BUILD)/results/4_1_cts.odb -nt $$hook || { $(TILE_ROUTE_MAKE) clean_cts; break; }; \
	done
	$(TILE_ROUTE_MAKE) cts
	grep -q 'FLW-0964' $(TILE_BUILD)/logs/4_1_cts.log
	$(MAKE) tile-clock-report CLOCK_STAGE=4_cts

tile-global-route: tile-cts
	$(TILE_ROUTE_MAKE) grt

tile-route: tile-global-route
	$(TILE_ROUTE_MAKE) route finish
	test -s $(TILE_BUILD)/results/6_final.odb
	test -s $(TILE_BUILD)/results/6_final.gds
	test -s $(TILE_BUILD)/results/6_final.v
	$(MAKE) tile-clock-report CLOCK_STAGE=6_final

# HOLD ECO
# On the routed tile, the clock leaf buffers of flops under the hold margin
# are swapped to their SLVT twins, and the final report and GDS are written
# again. The routed database and SPEF are kept as the ECO's input, so the
# stage gives the same result when it is run again.
# With a margin of 3 ps the 383-row tile left its ECO at +0.2 ps of hold at
# FF, against +2.1 ps for run r09.
ECO_HOLD_MARGIN ?= 6

.PHONY: tile-eco
tile-eco: tile-route
	test -s $(TILE_BUILD)/results/6_1_fill_routed.odb || cp $(TILE_BUILD)/results/6_1_fill.odb $(TILE_BUILD)/results/6_1_fill_routed.odb
	test -s $(TILE_BUILD)/results/6_final_routed.spef || cp $(TILE_BUILD)/results/6_final.spef $(TILE_BUILD)/results/6_final_routed.spef
	$(TILE_ROUTE_MAKE) run RUN_SCRIPT=$(REPO_DIR)/flow/tile/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_hold \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	grep -q 'FLW-0994' $(TILE_BUILD)/logs/6_eco_hold.log
	$(TILE_ROUTE_MAKE) do-6_report do-gds
	$(MAKE) tile-clock-report CLOCK_STAGE=6_final

# Timing by corner, utilization and SLVT share of one stage's database
REPORT_STAGE ?= 6_final

tile-stage-report:
	$(TILE_ROUTE_MAKE) run \
	  RUN_SCRIPT=$(REPO_DIR)/flow/tile/report_stage.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) \
	  REPORT_STAGE=$(REPORT_STAGE)
	test -s $(TILE_BUILD)/reports/tile_$(REPORT_STAGE).txt

# CLOCK TREE LIMITS
# The specification's insertion and skew limits, in ps, from the clk pin to
# every flop at every corner.
CLOCK_STAGE ?= 6_final
INSERTION_LIMIT ?= 590
SKEW_LIMIT ?= 100
CLOCK_RESULT ?= $(TILE_BUILD)/reports/clock_tree_$(CLOCK_STAGE).txt

tile-clock-report:
	rm -f $(CLOCK_RESULT)
	$(TILE_ROUTE_MAKE) run \
	  RUN_SCRIPT=$(REPO_DIR)/scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_tree_$(CLOCK_STAGE) \
	  CLOCK_STAGE=$(CLOCK_STAGE) INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) CLOCK_RESULT=$(CLOCK_RESULT)
	cat $(CLOCK_RESULT)
	grep -q '^PASSED' $(CLOCK_RESULT)

# The report must fail on a limit below the measured tree and on a stage
# that has no database.
tile-clock-bad-input:
	! $(MAKE) tile-clock-report INSERTION_LIMIT=50 CLOCK_RESULT=$(TILE_BUILD)/reports/clock_tree_bad_limit.txt
	grep -q '^FAILED.*insertion' $(TILE_BUILD)/reports/clock_tree_bad_limit.txt
	! $(MAKE) tile-clock-report CLOCK_STAGE=4_missing CLOCK_RESULT=$(TILE_BUILD)/reports/clock_tree_missing.txt
	grep -q '^FAILED.*cannot read' $(TILE_BUILD)/reports/clock_tree_missing.txt

# LAYOUT FIGURES
# Utilization, SLVT share and channel widths of a final database, against the
# specification's 52% per tile, 25% SLVT and 10 um channels.
FIGURES_STAGE ?= 6_final
TOP_BUILD := $(REPO_DIR)/build/flow/vcn
LAYOUT_FIGURES = ( rm -f $(2); LAYOUT_DB=$(1) LAYOUT_RESULT=$(2) UTILIZATION_LIMIT=$(3) CHANNEL_LIMIT=$(4) SLVT_LIMIT=25 \
  openroad -exit -no_init -no_splash $(REPO_DIR)/scripts/layout_figures.tcl > $(2).log 2>&1; \
  cat $(2); grep -q '^PASSED' $(2) )

.PHONY: tile-figures top-figures figures-bad-input
tile-figures:
	$(call LAYOUT_FIGURES,$(TILE_BUILD)/results/$(FIGURES_STAGE).odb,$(TILE_BUILD)/reports/layout_figures.txt,52,10)

top-figures:
	$(call LAYOUT_FIGURES,$(TOP_BUILD)/results/$(FIGURES_STAGE).odb,$(TOP_BUILD)/reports/layout_figures.txt,none,10)

# The figures must fail on limits below the layout's and on a missing database
figures-bad-input:
	! $(call LAYOUT_FIGURES,$(TILE_BUILD)/results/$(FIGURES_STAGE).odb,$(TILE_BUILD)/reports/layout_figures_bad.txt,40,10)
	grep -q '^FAILED: utilization' $(TILE_BUILD)/reports/layout_figures_bad.txt
	! $(call LAYOUT_FIGURES,$(TOP_BUILD)/results/$(FIGURES_STAGE).odb,$(TOP_BUILD)/reports/layout_figures_bad.txt,none,3)
	grep -q '^FAILED: channel' $(TOP_BUILD)/reports/layout_figures_bad.txt
	! $(call LAYOUT_FIGURES,$(TILE_BUILD)/results/missing.odb,$(TILE_BUILD)/reports/layout_figures_missing.txt,52,10)
	grep -q '^FAILED: cannot read' $(TILE_BUILD)/reports/layout_figures_missing.txt

# TILE VIEWS
# Each corner gets a session of its own. The SDC loses its driving cell, which
# write_timing_model would count into every arc of the view.
VIEW_DIR = $(TILE_BUILD)/views
VIEW_CORNERS := slow fast typical
VIEW_STAGE ?= 6_final

tile-views:
	mkdir -p $(VIEW_DIR)
	rm -f $(VIEW_DIR)/vcn_tile.lef $(VIEW_CORNERS:%=$(VIEW_DIR)/vcn_tile_%.lib)
	sed '/^set_driving_cell/d' $(REPO_DIR)/constraints/vcn_tile.sdc > $(VIEW_DIR)/vcn_tile_views.sdc
	for corner in $(VIEW_CORNERS); do \
	  $(TILE_MAKE) run RUN_SCRIPT=$(REPO_DIR)/flow/tile/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_DIR)/vcn_tile_views.sdc || exit 1; \
	done
	test -s $(VIEW_DIR)/vcn_tile.lef
	for corner in $(VIEW_CORNERS); do test -s $(VIEW_DIR)/vcn_tile_$$corner.lib || exit 1; done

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
	grep -q '^FAILED.*pins/sides.*pins/tracks.*chains' $(TILE_BUILD)/reports/check_floorplan_bad.txt

tile-clean:
	rm -rf $(TILE_BUILD)

# TOP LEVEL
.PHONY: flow-ci top-synth top-geometry top-floorplan top-place top-report top-cts top-global-route top-route top-eco top-clock-report top-clock-bad-input top-clean pictures all
flow-ci: tile-ci
	$(MAKE) tile-bad-input
	$(MAKE) tile-views VIEW_STAGE=3_place
	$(MAKE) -C top top-synth

top-synth top-geometry top-floorplan top-place top-report top-cts top-global-route top-route top-eco top-clock-report top-clock-bad-input top-clean:
	$(MAKE) -C top $@

# PICTURES
# The placed pictures kept in runs/ come from the two report targets.
PICTURES := $(TILE_BUILD)/reports/tile_place.png:vcn_tile_place.png \
  $(REPO_DIR)/build/flow/vcn/reports/top_place.png:vcn_top_place.png

# The routed pictures are the flow's own final images, cut down in size.
ROUTED_PICTURES := $(TILE_BUILD)/reports/final_routing.webp.png:vcn_tile_route.png:480 \
  $(REPO_DIR)/build/flow/vcn/reports/final_routing.webp.png:vcn_top_route.png:1600

pictures:
	for entry in $(ROUTED_PICTURES); do \
	  set -- $$(echo $$entry | tr ':' ' '); \
	  convert $$1 -resize $$3x -colors 64 PNG8:$(REPO_DIR)/runs/$$2 || exit 1; \
	  test $$(stat -c %s $(REPO_DIR)/runs/$$2) -lt 200000 || { echo "runs/$$2 is not below 200 kB" >&2; exit 1; }; \
	done
	for pair in $(PICTURES); do \
	  picture=$${pair%%:*}; \
	  test $$(stat -c %s $$picture) -lt 200000 || { echo "$$picture is not below 200 kB" >&2; exit 1; }; \
	  cp $$picture $(REPO_DIR)/runs/$${pair##*:}; \
	done

# EVERY LEVEL TO GDS
# The tile with its ECO and views, then the top on those views with its ECO
all: tile-eco
	$(MAKE) tile-views
	$(MAKE) tile-figures
	$(MAKE) top-eco
	$(MAKE) top-figures
