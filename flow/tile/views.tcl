# ONE CORNER
# Each view is written in a session that holds only its own corner, because
# with several corners loaded every view gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# TILE
# FLOW_FREE_SCAN stays set as in the flow, so the views keep the shift paths'
# arcs and give scan_en a hold arc only, which is what the top's flow times.
# The routed tile's views carry its clock tree and extracted wires; a placed
# tile's have ideal clocks and estimated wires, for early top runs only.
set stage $::env(VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(VIEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name vcn_tile_$corner $::env(VIEW_DIR)/vcn_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/vcn_tile.lef
}
