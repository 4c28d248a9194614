# BROADCAST FEEDTHROUGH
# The port buffers leave each bcast_out driven from the same net that feeds
# the tile's own loads, so the placer pulls that net's buffer into the tile.
# Each bit gets a line of its own instead: a buffer at the west pin drives
# straight across to the output buffer at the east pin, and the port buffer
# for the tile's own loads moves beside it, so the pin's net stays short.
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set line_master [$db findMaster BUFx4f_ASAP7_75t_L]
set lines 0

foreach out_bterm [$block getBTerms] {
  if {![regexp {^bcast_out\[(\d+)\]$} [$out_bterm getName] -> bit]} continue
  set out_driver ""
  foreach iterm [[$out_bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set out_driver [$iterm getInst] }
  }
  if {$out_driver eq "" || ![string match BUF* [[$out_driver getMaster] getName]]} {
    utl::error FLW 920 "bcast_out\[$bit\] has no port buffer"
  }
  set in_net [[$block findBTerm "bcast_in\[$bit\]"] getNet]
  set y [[$out_bterm getBBox] yCenter]

  # No created name ends in a bit index. OpenSTA reads such an instance in the
  # netlist and in a SPEF differently, and sign-off left all 808 nets on them
  # without parasitics.
  set line_net [odb::dbNet_create $block "bcast_line_$bit"]
  set line_buffer [odb::dbInst_create $block $line_master "bcast_line_buffer_$bit"]
  [$line_buffer findITerm A] connect $in_net
  [$line_buffer findITerm Y] connect $line_net
  set out_input [$out_driver findITerm A]
  $out_input disconnect
  $out_input connect $line_net
  $out_driver swapMaster $line_master

  $line_buffer setLocation [expr {[$core xMin] + 500}] [expr {$y - $y % 270}]
  $line_buffer setPlacementStatus PLACED
  foreach iterm [$in_net getITerms] {
    set load [$iterm getInst]
    if {$load ne $line_buffer} {
      $load setLocation [expr {[$core xMin] + 500}] [expr {$y - $y % 270}]
      $load setPlacementStatus PLACED
    }
  }
  $out_driver setLocation [expr {[$core xMax] - 1500}] [expr {$y - $y % 270}]
  $out_driver setPlacementStatus PLACED
  incr lines
}
utl::info FLW 921 "Built $lines broadcast feedthrough lines"
