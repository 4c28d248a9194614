# TAP DELAYS
# The tiles' registers see clk after the trunk and the tile's own tree, whose
# insertion the tile's view gives as its clock tree path. The spine's tap and
# axi_clk, which is phase aligned with clk, get delay buffers at their roots
# until their registers' mean arrival is within about 10 ps of the tiles'
# registers'. The delays are BUFx12 like the trees', because delay
# cells slow down more than buffers from the fast corner to the slow one, and
# a chain of them balanced at one corner left the spine 77 ps early at the
# other.
global balance_block target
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

# The buffers slow down more from the fast corner to the slow one than the
# trunk's wires and the tile's tree, so one corner cannot be met exactly. The
# delay stops once the two corners' shortfalls average under 10 ps.
proc shortfall {pins clock} {
  set arrival [mean_arrival $pins $clock]
  set sum 0.0
  dict for {corner time} $::target {
    set sum [expr {$sum + $time - [dict get $arrival $corner]}]
  }
  return [expr {$sum / [dict size $::target]}]
}

# The first buffer's effect sets how many more go in at once, half of what it
# suggests and at most eight, since the first one also drives the longest
# wire. The timing is then updated for each further buffer that is still
# needed.
foreach {root clock pins} [list clk_spine_out clk $spine_pins axi_clk axi_clk $axi_pins] {
  set index 0
  set net $root
  set late [shortfall $pins $clock]
  while {$late > 10} {
    if {$index >= 32} {
      utl::error FLW 988 "$root is still [format %.1f $late] ps early after $index delay buffers"
    }
    set count 1
    if {$index == 1} {
      set count [expr {min(8, max(1, int(0.5 * ($late - 10) / max(5.0, $step))))}]
    }
    for {set added 0} {$added < $count} {incr added} {
      set net [delay_root $net $index BUFx12_ASAP7_75t_L]
      incr index
    }
    estimate_parasitics -placement
    set step [expr {$late - [shortfall $pins $clock]}]
    set late [expr {$late - $step}]
    set step [expr {$step / $count}]
  }
  set arrival [mean_arrival $pins $clock]
  utl::info FLW 989 "$root: $index delay buffers, registers at [format {%.1f ps slow, %.1f ps fast} [dict get $arrival slow] [dict get $arrival fast]]"
}
