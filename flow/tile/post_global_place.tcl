source $::env(TILE_FLOW_DIR)/feedthrough.tcl
source $::env(TILE_FLOW_DIR)/scan_stitch.tcl
