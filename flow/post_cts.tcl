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
# A level can raise the resizer's buffer limit (20% of its instances). The
# top's hold repair into the tiles reached it at 7,007 buffers (RSZ-0060) on
# the views of release 1.1's tile, whose later stage clocks ask more hold of
# their inputs.
if {[info exists ::env(HOLD_BUFFER_PERCENT)]} {
  repair_timing_helper -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose

# Clock and repair buffers came after the grid was built.
global_connect
