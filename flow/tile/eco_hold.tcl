# HOLD ECO ON THE ROUTED TILE
# Each flop whose hold slack at the fast corner is under the margin gets the
# leaf buffer of its clock swapped to its SLVT twin. The twin has the same
# footprint and pins, so no cell moves and no wire changes, and the final
# report and GDS are simply written again. A swap that would lower the worst
# setup slack at the slow corner below its value before the ECO is undone, so
# that hold is not bought with setup margin.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill_routed.odb 6_1_fill.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_routed.spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set margin $::env(ECO_HOLD_MARGIN)
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc slack_ps {scene side} {
  return [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
}
set setup_before [slack_ps $slow max]
utl::info FLW 990 [format "Before: setup %.1f ps at SS, hold %.1f ps at FF" $setup_before [slack_ps $fast min]]

# LEAF BUFFERS OF THE SHORT PATHS
set block [ord::get_db_block]
set leaves {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port]} continue
  set flop [sta::sta_to_db_inst [$endpoint instance]]
  set clock_pin [$flop findITerm CLK]
  if {$clock_pin eq "NULL"} {
    utl::error FLW 995 "[$flop getName] has no CLK pin"
  }
  set leaf ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 996 "No driver on the clock net of [$flop getName]"
  }
  if {$leaf ni $leaves} {
    lappend leaves $leaf
  }
}
utl::info FLW 991 "[llength $leaves] clock leaf buffers drive flops with hold slack under $margin ps"

# SWAPS
set swapped 0
foreach inst $leaves {
  set leaf [$inst getName]
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match *_ASAP7_75t_L $name]} continue
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL"} {
    utl::error FLW 992 "No SLVT twin of $name"
  }
  $inst swapMaster $twin
  if {[slack_ps $slow max] < $setup_before - 0.05} {
    $inst swapMaster $master
    utl::warn FLW 993 "$leaf stays LVT: the swap costs setup at SS"
    continue
  }
  incr swapped
}
utl::info FLW 994 [format "After %d swaps: setup %.1f ps at SS, hold %.1f ps at FF" $swapped [slack_ps $slow max] [slack_ps $fast min]]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
