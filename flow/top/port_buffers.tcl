# SPINE SCAN PORTS
# The spine's scan ports meet their chains only once the chains are stitched,
# after the flow has buffered the ports, so each gets its buffer here.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set output_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc port_buffered {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return 1 }
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

set added 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction bit]} continue
  if {[port_buffered $bterm]} continue
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [expr {$direction eq "in" ? $buffer_master : $output_master}] scan_${direction}_buffer$bit]
  set inner [odb::dbNet_create $block scan_${direction}_buffered$bit]
  if {$direction eq "in"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - 270))}]
  $buffer setLocation [$box xMin] $y
  $buffer setPlacementStatus PLACED
  incr added
}
utl::info FLW 970 "$added scan ports buffered after stitching"

# OUTPUT BUFFERS
# Each output drives the board's 10 fF, where a BUFx2 took 44 ps at SS and
# two lane operand outputs missed setup by 3 ps, so every output buffer is a
# BUFx4.
set resized 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq $buffer_master} {
      [$iterm getInst] swapMaster $output_master
      incr resized
    }
  }
}
utl::info FLW 971 "$resized output buffers are BUFx4"
