# TAP DELAYS
# The tiles' registers see clk after the trunk and the tile's own tree, whose
# insertion the tile's view gives as its clock tree path. The spine's tap and
# axi_clk, which is phase aligned with clk, get delay buffers at their roots
# until their registers' mean arrival is within about 10 ps of the tiles'
# registers'. The delays are BUFx12 like the trees', because delay
# cells slow down more than buffers from the fast corner to the slow one, and
# a chain of them balanced at one corner left the spine 77 ps early at the
# other.
global balance_block target spine_target
set balance_block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [file normalize [info script]]] clock_arrivals.tcl]
set pins [spine_clock_pins]
set spine_pins [dict get $pins clk]
set axi_pins [dict get $pins axi_clk]
set target [tile_register_arrival [tile_insertion]]
utl::info FLW 987 "Tile registers at [format {%.1f ps slow, %.1f ps fast} [dict get $target slow] [dict get $target fast]]"

# Placement estimates take every clock wire as M5 at its narrowest, while the
# trunk is routed on M6 under a rule five times as wide, so the tile pins come
# earlier once the top is routed. On run r20's routed, extracted top (same
# trunk, same tile views at both stages) the spine's registers stood 33.9 ps
# (SS) and 19.7 ps (FF) later than the tiles' mean pin, against 4.6 and 11.6
# ps earlier on the placement estimates that set its delays: the estimate was
# 38.5 ps off at SS and 31.3 ps at FF. The spine's target is moved earlier by
# that much less 5 ps, because that figure comes from one run and the trunk
# ECO, which only speeds buffers up, can mend a late spine but not an early
# one. axi_clk's registers are timed against the spine's, so they share the
# target.
set trunk_estimate_error {slow 33.5 fast 26.3}
set spine_target [dict map {corner time} $target {expr {$time - [dict get $trunk_estimate_error $corner]}}]
utl::info FLW 969 "Spine registers aimed at [format {%.1f ps slow, %.1f ps fast} [dict get $spine_target slow] [dict get $spine_target fast]] for the routed trunk"

# A delay buffer goes between the root net and all of its loads
proc delay_root {net_name index master} {
  global balance_block
  set net [$balance_block findNet $net_name]
  set buffer [odb::dbInst_create $balance_block [[ord::get_db] findMaster $master] ${net_name}_delay$index]
  set delayed [odb::dbNet_create $balance_block ${net_name}_delayed$index]
  $delayed setSigType CLOCK
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    $iterm disconnect
    $iterm connect $delayed
  }
  if {$driver ne ""} {
    lassign [$driver getLocation] x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [expr {[$box yMin] - 2000}]
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return ${net_name}_delayed$index
}

# The delay buffers and the paths that they are matched to scale differently
# from SS to FF, so the two corners are met together only roughly. Buffers go
# in while the next one, at the last step measured at each corner, brings the
# worse corner nearer its target.
proc shortfalls {pins clock} {
  set arrival [mean_arrival $pins $clock]
  return [dict map {corner time} $::spine_target {expr {$time - [dict get $arrival $corner]}}]
}

proc worst_miss {short step count} {
  set miss 0.0
  dict for {corner value} $short {
    set miss [expr {max($miss, abs($value - $count * [dict get $step $corner]))}]
  }
  return $miss
}

# The first buffer goes in alone, since it also drives the longest wire. Its
# step then sets how many more go in at once, at most eight, and each batch
# measures the step again.
foreach {root clock pins} [list clk_spine_out clk $spine_pins axi_clk axi_clk $axi_pins] {
  set index 0
  set net $root
  set short [shortfalls $pins $clock]
  set count [expr {[tcl::mathop::+ {*}[dict values $short]] / [dict size $short] > 10 ? 1 : 0}]
  while {$count > 0} {
    if {$index + $count > 32} {
      utl::error FLW 988 "$root is still [format %.1f [dict get $short slow]] ps early at SS after $index delay buffers"
    }
    for {set added 0} {$added < $count} {incr added} {
      set net [delay_root $net $index BUFx12_ASAP7_75t_L]
      incr index
    }
    estimate_parasitics -placement
    set after [shortfalls $pins $clock]
    set step [dict map {corner value} $short {expr {($value - [dict get $after $corner]) / $count}}]
    set short $after
    set count 0
    for {set more 1} {$more <= 8} {incr more} {
      if {[worst_miss $short $step $more] < [worst_miss $short $step $count]} {
        set count $more
      }
    }
  }
  set arrival [mean_arrival $pins $clock]
  utl::info FLW 989 "$root: $index delay buffers, registers at [format {%.1f ps slow, %.1f ps fast} [dict get $arrival slow] [dict get $arrival fast]]"
}
