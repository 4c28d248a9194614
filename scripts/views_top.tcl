# ONE CORNER
# Each view is written in a session that holds only its own corner, because
# with several corners loaded the fast view gets the slow clock-to-output.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# TOP
# The tiles enter by their views of the same corner. FLOW_FREE_SCAN is set by
# the caller as in the flow, so the view keeps the shift paths' arcs and gives
# scan_en and test_mode hold arcs only.
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_LIB)
if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
