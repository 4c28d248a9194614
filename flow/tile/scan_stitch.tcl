# CHAINS BY PLACEMENT
# The tile is cut into eight strips of equal flop count, west to east. Chain J
# runs down the west half of strip J and back up the east half, so it starts
# and ends under its scan_in and scan_out pins on the north edge.
set db [ord::get_db]
set block [ord::get_db_block]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set chains 8

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 910 "Only $total scan flops for $chains chains"
}

set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set strip [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]

  # Chain head: a port buffer at the scan_in pin
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  if {[llength [[$in_bterm getNet] getITerms]]} {
    utl::error FLW 911 "scan_in\[$chain\] already has loads"
  }
  set head [odb::dbNet_create $block "scan_chain_head_$chain"]
  set head_buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  [$head_buffer findITerm A] connect [$in_bterm getNet]
  [$head_buffer findITerm Y] connect $head
  set pin [$in_bterm getBBox]
  $head_buffer setLocation [$pin xCenter] [expr {[[$block getCoreArea] yMax] - 270}]
  $head_buffer setPlacementStatus PLACED

  set previous $head
  foreach entry [concat $down $up] {
    set scan_input [[lindex $entry 0] findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[[lindex $entry 0] findITerm QN] getNet]
  }

  # Chain tail: the tie cell that the RTL left on scan_out becomes a port buffer
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie ""
  foreach iterm [[$out_bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
  }
  if {$tie eq "" || ![string match TIELO* [[$tie getMaster] getName]]} {
    utl::error FLW 912 "scan_out\[$chain\] is not tied low as the RTL leaves it"
  }
  odb::dbInst_destroy $tie
  set tail_buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$tail_buffer findITerm A] connect $previous
  [$tail_buffer findITerm Y] connect [$out_bterm getNet]
  set pin [$out_bterm getBBox]
  $tail_buffer setLocation [$pin xCenter] [expr {[[$block getCoreArea] yMax] - 270}]
  $tail_buffer setPlacementStatus PLACED

  utl::info FLW 913 "Chain $chain: $length flops"
}
