# TRUNK ECO ON THE ROUTED TOP
# The tree's balance rests on placement estimates, but the routed trunk in run
# r13 brought the tile pins 24 ps apart at SS, and its west side 10 ps late.
# Here the trunk buffers of the latest tiles are swapped to their SLVT twins
# while that narrows the spread of the tile pins, summed over SS and FF. The delay buffers of
# the spine's tap and of axi_clk follow, until their registers meet the
# tiles' mean again. A twin has the same footprint and pins, so no cell moves
# and no wire changes, and the final report and GDS are simply written again.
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

proc pin_arrivals {} {
  set arrivals {}
  foreach pin [get_pins u_tile*/clk] {
    dict set arrivals [get_full_name $pin] [mean_arrival [list $pin] clk]
  }
  return $arrivals
}

proc spread {corner {arrivals ""}} {
  if {$arrivals eq ""} {
    set arrivals [pin_arrivals]
  }
  set times [lmap {pin arrival} $arrivals {dict get $arrival $corner}]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

proc spreads {} {
  set arrivals [pin_arrivals]
  return [expr {[spread slow $arrivals] + [spread fast $arrivals]}]
}

proc report_pins {label} {
  foreach corner {slow fast} {
    set line {}
    dict for {pin arrival} [pin_arrivals] {
      lappend line "[lindex [split $pin /] 0] [format %.1f [dict get $arrival $corner]]"
    }
    utl::info FLW 970 "$label, tile clk pins at $corner (ps): [join $line {, }]; spread [format %.1f [spread $corner]]"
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

# The trunk buffers between a tile pin and the root, the root left out
proc trunk_path {pin_name} {
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name term_name
  set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
  set path {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clk_trunk* [$driver getName]]} {
      utl::error FLW 972 "[$net getName] on the way to $pin_name has no trunk driver"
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
report_pins Before
set swapped {}

# TRUNK
# The latest pin at SS has its path tried buffer by buffer, and the swap that
# narrows the two corners' spreads most is kept. The search ends when no swap
# narrows them by 0.5 ps.
while {1} {
  set arrivals [pin_arrivals]
  set latest ""
  dict for {pin arrival} $arrivals {
    if {$latest eq "" || [dict get $arrival slow] > [dict get $arrivals $latest slow]} {
      set latest $pin
    }
  }
  set now [spreads]
  set best ""
  set best_spread [expr {$now - 0.5}]
  foreach inst [trunk_path $latest] {
    set master [$inst getMaster]
    set other [twin $inst]
    if {$other eq "NULL"} continue
    $inst swapMaster $other
    set trial [spreads]
    $inst swapMaster $master
    if {$trial < $best_spread} {
      set best $inst
      set best_spread $trial
    }
  }
  if {$best eq ""} break
  lappend swapped [list $best [$best getMaster]]
  $best swapMaster [twin $best]
  utl::info FLW 974 [format "%s to SLVT: spreads at SS and FF %.1f to %.1f ps" [$best getName] $now $best_spread]
}
report_pins After

# TAPS
# A delay buffer is swapped only while that brings its registers nearer the
# tiles' mean, averaged over the two corners.
set ::target [tile_register_arrival [tile_insertion]]
set pins [spine_clock_pins]
proc lateness {pins clock} {
  set arrival [mean_arrival $pins $clock]
  set sum 0.0
  dict for {corner time} $::target {
    set sum [expr {$sum + [dict get $arrival $corner] - $time}]
  }
  return [expr {$sum / [dict size $::target]}]
}
foreach {root clock} {clk_spine_out clk axi_clk axi_clk} {
  set late [lateness [dict get $pins $clock] $clock]
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${root}_delay* [$inst getName]]} {
      lappend delays [$inst getName]
    }
  }
  foreach name [lsort -dictionary $delays] {
    set inst [[ord::get_db_block] findInst $name]
    set master [$inst getMaster]
    set other [twin $inst]
    if {$other eq "NULL"} continue
    $inst swapMaster $other
    set trial [lateness [dict get $pins $clock] $clock]
    if {abs($trial) >= abs($late)} {
      $inst swapMaster $master
      break
    }
    lappend swapped [list $inst $master]
    set late $trial
  }
  set arrival [mean_arrival [dict get $pins $clock] $clock]
  utl::info FLW 975 [format "%s: registers at %.1f ps slow, %.1f ps fast, tiles' registers at %.1f and %.1f" \
    $root [dict get $arrival slow] [dict get $arrival fast] [dict get $::target slow] [dict get $::target fast]]
}

# CHECK
# The swaps move clocks after timing repair. Should they leave setup at SS or
# hold at FF under zero where it was met, every swap is undone.
set after_setup [slack_ps $slow max]
set after_hold [slack_ps $fast min]
if {($after_setup < 0 && $before_setup >= 0) || ($after_hold < 0 && $before_hold >= 0)} {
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
