TILE_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(TILE_DIR)/../..)

export DESIGN_NAME = vcn_tile
export DESIGN_NICKNAME = vcn_tile
export PLATFORM = asap7

# SYNTHESIS
export VERILOG_FILES = $(addprefix $(REPO_DIR)/rtl/,vcn_pkg.sv vcn_clock_gate.sv vcn_benes_stage.sv vcn_stage_bank.sv vcn_tile.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(REPO_DIR)/constraints/vcn_tile.sdc
export FLOW_FREE_SCAN = 1
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# FLOORPLAN
export TILE_FLOW_DIR = $(TILE_DIR)
export DIE_AREA := $(shell python3 $(TILE_DIR)/floorplan.py die)
export CORE_AREA := $(shell python3 $(TILE_DIR)/floorplan.py core)
export FOOTPRINT_TCL = $(TILE_DIR)/pins.tcl
export PRE_FLOORPLAN_TCL = $(TILE_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(TILE_DIR)/post_floorplan.tcl
export PDN_TCL = $(TILE_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(TILE_DIR)/post_global_place.tcl
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(TILE_DIR)/post_detail_place.tcl

# CLOCK TREE
# The builder's settings are made in PRE_CTS_TCL, which lists the nets it
# builds. The bank gates are placed on the tree and timing is repaired in
# POST_CTS_TCL, after the SDC is read again on the tree.
export PRE_CTS_TCL = $(TILE_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TILE_DIR)/post_cts.tcl
export FLOW_SDC = $(REPO_DIR)/constraints/vcn_tile.sdc
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired to 12 ps, which covers the 4 to 6 ps that a block's hold
# loses in flat timing at the top. Sign-off's extraction of the first routed
# tile gave 8% more slew than the estimates at repair (0.344 ns against the
# 0.32 limit) and 5 ps less setup slack than global routing.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# GLOBAL ROUTE
# Set here rather than in FASTROUTE_TCL, which the placer reads too.
export PRE_GLOBAL_ROUTE_TCL = $(TILE_DIR)/pre_global_route.tcl
