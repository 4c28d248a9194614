# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, which the SDC
# finds only once the tree exists. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATED TREES
# A level whose gated trees need delays after the tree is built defines
# balance_clock_gates (the tile does, in clock_stages.tcl).
if {[llength [info procs ::balance_clock_gates]]} {
  balance_clock_gates
  estimate_parasitics -placement
}

# REPAIR
# The input ports' hold counts from the early arrival at the reference flop
# against the late one at the capture flop, with no common path credit, so
# the inputs need 45 to 70 ps each. The platform bars every xp cell, and
# BUFx2 chains for that ran past the resizer's buffer limit. The HB delay
# cells are freed for this repair only.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing_helper
detailed_placement
check_placement -verbose

# Clock and repair buffers came after the grid was built.
global_connect
