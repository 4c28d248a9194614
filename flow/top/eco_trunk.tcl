# TRUNK ECO ON THE ROUTED TOP
# A trim of what the routed, extracted top leaves. The spine counts as a ninth
# sink, at its registers' mean arrival less the tile's own insertion, and the
# buffers between the sinks and the root are swapped to their SLVT twins while
# that brings the nine nearer their mean at SS and FF. The delay buffers of
# axi_clk follow, until its registers meet the tiles' mean again. A twin has
# the same footprint and pins, so no cell moves and no wire changes, and the
# final report and GDS are simply written again. Every swap is logged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill_routed.odb 6_1_fill.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_routed.spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] clock_arrivals.tcl]

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc slack_ps {scene side} {
  return [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
}

set ::insertion [tile_insertion]
set ::spine_pins [dict get [spine_clock_pins] clk]

# Root mean square of the sinks' distance from their mean, summed over SS
# and FF
proc deviation {} {
  set arrivals [sink_arrivals $::insertion $::spine_pins]
  set total 0.0
  foreach corner {slow fast} {
    set times [lmap {sink arrival} $arrivals {dict get $arrival $corner}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set squares [lmap time $times {expr {($time - $mean) ** 2}}]
    set total [expr {$total + sqrt([tcl::mathop::+ {*}$squares] / [llength $times])}]
  }
  return $total
}

proc report_sinks {label} {
  set arrivals [sink_arrivals $::insertion $::spine_pins]
  foreach corner {slow fast} {
    utl::info FLW 970 "$label, [sink_line $arrivals $corner]"
  }
}

proc twin {inst} {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} {
    return NULL
  }
  set master [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$master eq "NULL"} {
    utl::error FLW 971 "No SLVT twin of $name"
  }
  return $master
}

# The buffers between a sink and the root, the root left out. The spine's
# path starts at its tap's delay buffers.
proc sink_path {sink} {
  set block [ord::get_db_block]
  set path {}
  if {$sink eq "spine"} {
    foreach inst [$block getInsts] {
      if {[string match clk_spine_out_delay* [$inst getName]]} {
        lappend path $inst
      }
    }
    set tap [$block findInst clk_spine_tap]
    lappend path $tap
    set net [[$tap findITerm A] getNet]
  } else {
    set net [[[$block findInst $sink] findITerm clk] getNet]
  }
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clk_trunk* [$driver getName]]} {
      utl::error FLW 972 "[$net getName] on the way from $sink has no trunk driver"
    }
    if {[$driver getName] eq "clk_trunk_root"} {
      return $path
    }
    lappend path $driver
    set net [[$driver findITerm A] getNet]
  }
}

set before_setup [slack_ps $slow max]
set before_hold [slack_ps $fast min]
utl::info FLW 973 [format "Before: setup %.1f ps at SS, hold %.1f ps at FF" $before_setup $before_hold]
report_sinks Before
set swapped {}

# TRUNK
# Every buffer between a sink and the root is tried, and the swap that brings
# the sinks nearest their mean is kept. The search ends when no swap narrows
# the deviation by 0.2 ps. Run r17 first took only the latest sink's path and
# the spread of the nine: that stopped with u_tile4 and u_tile5 15 ps after
# the spine and their lane operand outputs 2.2 ps short of setup at SS.
set candidates {}
foreach sink [dict keys [sink_arrivals $::insertion $::spine_pins]] {
  foreach inst [sink_path $sink] {
    if {$inst ni $candidates} {
      lappend candidates $inst
    }
  }
}
while {1} {
  set now [deviation]
  set best ""
  set best_deviation [expr {$now - 0.2}]
  foreach inst $candidates {
    set master [$inst getMaster]
    set other [twin $inst]
    if {$other eq "NULL"} continue
    $inst swapMaster $other
    set trial [deviation]
    $inst swapMaster $master
    if {$trial < $best_deviation} {
      set best $inst
      set best_deviation $trial
    }
  }
  if {$best eq ""} break
  lappend swapped [list $best [$best getMaster]]
  $best swapMaster [twin $best]
  utl::info FLW 974 [format "%s to SLVT: deviation at SS and FF %.1f to %.1f ps" [$best getName] $now $best_deviation]
}
report_sinks After

# AXI_CLK
# A delay buffer is swapped only while that brings the registers nearer the
# tiles' mean, averaged over the two corners.
set ::target [tile_register_arrival $::insertion]
set axi_pins [dict get [spine_clock_pins] axi_clk]
proc lateness {pins} {
  set arrival [mean_arrival $pins axi_clk]
  set sum 0.0
  dict for {corner time} $::target {
    set sum [expr {$sum + [dict get $arrival $corner] - $time}]
  }
  return [expr {$sum / [dict size $::target]}]
}
set late [lateness $axi_pins]
set delays {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match axi_clk_delay* [$inst getName]]} {
    lappend delays [$inst getName]
  }
}
foreach name [lsort -dictionary $delays] {
  set inst [[ord::get_db_block] findInst $name]
  set master [$inst getMaster]
  set other [twin $inst]
  if {$other eq "NULL"} continue
  $inst swapMaster $other
  set trial [lateness $axi_pins]
  if {abs($trial) >= abs($late)} {
    $inst swapMaster $master
    break
  }
  lappend swapped [list $inst $master]
  utl::info FLW 978 [format "%s to SLVT: axi_clk registers %.1f to %.1f ps from the tiles' mean" $name $late $trial]
  set late $trial
}
set arrival [mean_arrival $axi_pins axi_clk]
utl::info FLW 975 [format "axi_clk: registers at %.1f ps slow, %.1f ps fast, tiles' registers at %.1f and %.1f" \
  [dict get $arrival slow] [dict get $arrival fast] [dict get $::target slow] [dict get $::target fast]]

# CHECK
# The swaps move clocks after timing repair. Should they leave setup at SS or
# hold at FF under zero and worse than before them, every swap is undone:
# a slack that was met may not go negative, and one that was missed may not
# get worse.
set after_setup [slack_ps $slow max]
set after_hold [slack_ps $fast min]
if {($after_setup < 0 && $after_setup < $before_setup) || ($after_hold < 0 && $after_hold < $before_hold)} {
  foreach entry [lreverse $swapped] {
    lassign $entry inst master
    $inst swapMaster $master
  }
  utl::warn FLW 976 [format "Swaps undone: setup %.1f ps at SS, hold %.1f ps at FF with them" $after_setup $after_hold]
  set swapped {}
}
utl::info FLW 977 [format "After %d swaps: setup %.1f ps at SS, hold %.1f ps at FF" \
  [llength $swapped] [slack_ps $slow max] [slack_ps $fast min]]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
