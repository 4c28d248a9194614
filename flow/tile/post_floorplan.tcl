source $::env(TILE_FLOW_DIR)/../scan_swap.tcl
source $::env(TILE_FLOW_DIR)/groups.tcl
