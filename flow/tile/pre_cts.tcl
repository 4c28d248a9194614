source $::env(TILE_FLOW_DIR)/../pre_cts.tcl

# TREE NETS
# The builder gets the root and the eleven stage gates' nets. The 128 bank
# entry gates drive their eight flops each without a buffer, so their nets are
# left out of the list. Listed, each one got a root buffer and two branch
# buffers of its own (384 buffers for 1,024 flops).
set tree_nets [list clk]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match g_bank* [$inst getName]]} continue
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
if {[llength $tree_nets] != 12} {
  utl::error FLW 970 "Expected the root and 11 stage gate nets, found [llength $tree_nets] nets"
}

# BUILDER SETTINGS
# Leaf buffers serve up to 30 flops within 40 um (the builder keeps 24), and
# the buffers are sized from BUFx4 to BUFx12 for their loads. The bank gates are balanced by where
# they hang on the tree (clock_banks.tcl), not by dummy loads.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load -clk_nets $tree_nets]
