# SPINE CHAINS BY PLACEMENT
# Chains 64 to 71 of the top are the spine's. AXI-domain flops get chains of
# their own at the east end of the range, the rest are cut into strips of
# equal flop count, west to east. Each chain runs down the west half of its
# strip and back up the east half, so it starts and ends near its pins on the
# north edge.
set block [ord::get_db_block]
set first_chain 64
set chains 8
set axi_clock [[$block findBTerm axi_clk] getNet]

set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[[$inst findITerm CLK] getNet] eq $axi_clock} {
    lappend axi_flops $entry
  } else {
    lappend core_flops $entry
  }
}
set total [expr {[llength $core_flops] + [llength $axi_flops]}]
set axi_chains [expr {max(1, round($chains * [llength $axi_flops] / double($total)))}]
set core_chains [expr {$chains - $axi_chains}]

proc cut {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set first 0
  set strips {}
  for {set n 0} {$n < $count} {incr n} {
    set length [expr {$total / $count + ($n < $total % $count)}]
    set strip [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    set half [expr {$length / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
    lappend strips [concat $down $up]
  }
  return $strips
}

set orders [concat [cut $core_flops $core_chains] [cut $axi_flops $axi_chains]]
set listing [open $::env(REPORTS_DIR)/scan_chains_spine.txt w]

for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_chain + $chain}]
  set order [lindex $orders $chain]
  if {![llength $order]} {
    utl::error FLW 950 "Spine chain $port has no flops"
  }

  # Head: the scan_in port's net
  set head_bterm [$block findBTerm "scan_in\[$port\]"]
  set previous [$head_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $head_bterm connect $previous
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $listing "$port [$inst getName]"
  }

  # Tail: the scan_out port leaves the constant that the RTL drives it with
  set tail_bterm [$block findBTerm "scan_out\[$port\]"]
  set old [$tail_bterm getNet]
  $tail_bterm disconnect
  $tail_bterm connect $previous
  if {$old ne "NULL"} {
    set loads [llength [$old getBTerms]]
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} { incr loads } else { set driver $iterm }
    }
    if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 951 "scan_out\[$port\] was not tied as the RTL leaves it"
    }
    if {!$loads} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old
    }
  }
  utl::info FLW 952 "Chain $port: [llength $order] flops"
}
close $listing
