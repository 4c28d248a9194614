# CONTROL PINS OVER THE SPINE
# The data pins are already fixed over their tiles. Lane control leaves on
# the south edge and everything else on the north, both within the spine.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set region [$block findRegion spine]
if {$region eq "NULL"} {
  utl::error FLW 930 "No spine region to place control pins over"
}
set box [lindex [$region getBoundaries] 0]
set x1 [expr {[$box xMin] / double($micron)}]
set x2 [expr {[$box xMax] / double($micron)}]

# Each tile's scan ports sit over that tile, because from the spine the far
# tiles' scan inputs missed the functional period by 25 ps after repair.
set north {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction bit] && $bit < 64} {
    set tile [$block findInst u_tile[expr {$bit / 8}]]
    set tile_box [$tile getBBox]
    lappend over_tile([$tile getName]) [$bterm getName]
    set tile_span([$tile getName]) [list [expr {[$tile_box xMin] / double($micron)}] [expr {[$tile_box xMax] / double($micron)}]]
    continue
  }
  if {[string match lane_* [$bterm getName]]} {
    lappend south [$bterm getName]
  } else {
    lappend north [$bterm getName]
  }
}
foreach tile [array names over_tile] {
  lassign $tile_span($tile) tile_x1 tile_x2
  set_io_pin_constraint -pin_names $over_tile($tile) -region top:$tile_x1-$tile_x2
}
set_io_pin_constraint -pin_names $north -region top:$x1-$x2
set_io_pin_constraint -pin_names $south -region bottom:$x1-$x2
utl::info FLW 931 "[llength $north] control pins north and [llength $south] south, over x $x1 to $x2"
