TOP_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(abspath $(TOP_DIR)/../..)
TOP_BUILD ?= $(REPO_DIR)/build/flow/vcn

export DESIGN_NAME = vcn
export DESIGN_NICKNAME = vcn
export PLATFORM = asap7

# TILE VIEWS
# The tile's own abstract by default. TILE_VIEWS can point at a temporary one.
TILE_VIEWS ?= $(REPO_DIR)/build/flow/vcn_tile/views
export TILE_LEF = $(TILE_VIEWS)/vcn_tile.lef
export TILE_SLOW_LIB = $(TILE_VIEWS)/vcn_tile_slow.lib
export TILE_FAST_LIB = $(TILE_VIEWS)/vcn_tile_fast.lib
export TILE_TYPICAL_LIB = $(TILE_VIEWS)/vcn_tile_typical.lib
export ADDITIONAL_LEFS = $(TILE_LEF)
TILE_GDS ?= $(REPO_DIR)/build/flow/vcn_tile/results/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB)

# SYNTHESIS
# The tile enters by its Liberty cell, so its RTL is left out. vcn_ctrl keeps
# its own module, so every spine cell carries the u_ctrl/ prefix that the
# floorplan fences by.
export VERILOG_FILES = $(addprefix $(REPO_DIR)/rtl/,vcn_pkg.sv vcn_sync_reset.sv vcn_counter.sv \
  vcn_settings.sv vcn_arbiter.sv vcn_grant.sv vcn_tag_fifo.sv vcn_return_ctrl.sv vcn_axi_slave.sv \
  vcn_ctrl.sv vcn.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(REPO_DIR)/constraints/vcn.sdc
export FLOW_FREE_SCAN = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/synth_keep.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 1000000
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_TYPICAL_LIB)

# FLOORPLAN
# floorplan.mk is written by floorplan.py from the tile's LEF.
-include $(TOP_BUILD)/floorplan/floorplan.mk
export FLOORPLAN_SETTINGS = $(TOP_BUILD)/floorplan/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/../scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/floorplan.tcl
# The macro placer then finds every tile fixed and places nothing, but it
# still checks that each tile with its halo fits the core height.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# PLACEMENT
# Every port gets a BUFx2 in the strip between it and its tile pin, which the
# tile's port budgets allow for (30 ps of buffer and wire).
export DONT_BUFFER_PORTS = 0
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/io_constraints.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/spine_members.tcl
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The trunk to the tiles is built ahead of the tree builder, and the spine's
# and axi_clk's roots are delayed after it. Timing is repaired in
# POST_CTS_TCL, after the SDC is read again on the tree.
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export HOLD_BUFFER_PERCENT = 40
export FLOW_SDC = $(REPO_DIR)/constraints/vcn.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# ROUTING
# Signals on M1 to M7, with M7 the only layer over the tiles. M8 and M9 carry
# power only. The clock trunk gets its rule and layers around global routing.
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_global_route.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/pre_final_report.tcl
