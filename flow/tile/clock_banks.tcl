# BANK GATES ON THE POINTER TREE
# A bank gate passes the clock to its eight flops one gate delay after its own
# clock pin. Hung on the root's gate tree, as the builder leaves them, the
# bank flops were 110 ps before the stage flops, and on the leaves of the
# ungated tree, beside the bank pointers, 45 ps after them. Each bank gate is
# therefore moved to the nearest net one level above those leaves, which puts
# it a buffer delay earlier than the pointer flops.
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Leaf nets of the ungated tree, found by their flop loads
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf*clk_regs* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set flops 0
  foreach load [$net getITerms] {
    if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {!$flops} continue
  set parent_net [[$inst findITerm A] getNet]
  set parent [net_driver $parent_net]
  if {$parent eq "NULL" || ![string match clkbuf* [$parent getName]]} {
    utl::error FLW 971 "Leaf [$inst getName] of the ungated tree has no tree buffer above it"
  }
  set box [$parent getBBox]
  dict set taps [$parent_net getName] [list $parent_net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[dict size $taps] == 0} {
  utl::error FLW 972 "No leaf of the ungated tree drives a flop"
}

set moved 0
set gates_on {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match g_bank* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest NULL
  set distance 1e18
  foreach tap [dict values $taps] {
    lassign $tap net tap_x tap_y
    set d [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $net
    }
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $nearest
  dict incr gates_on [$nearest getName]
  incr moved
}

# A builder that clusters the pointer flops differently can leave few taps,
# and one buffer would then carry dozens of gates. Run r21 put 11 to 22 gates
# on each tap.
dict for {name count} $gates_on {
  if {$count > 24} {
    utl::error FLW 976 "$count bank gates on $name, more than 24"
  }
}

# Tree buffers that served only bank gates are left without loads
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
utl::info FLW 973 "Moved $moved bank gates to [dict size $taps] nets of the ungated tree ([join [lsort -integer [dict values $gates_on]] {, }] gates), removed $removed unloaded tree buffers"
