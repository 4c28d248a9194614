source $::env(TILE_FLOW_DIR)/clock_banks.tcl
source $::env(TILE_FLOW_DIR)/clock_stages.tcl
source $::env(TILE_FLOW_DIR)/../post_cts.tcl
