# FENCE MEMBERS
# Repair buffers join no group. Those that landed inside the spine join its
# fence, so that legalization leaves them where repair put them.
set block [ord::get_db_block]
set region [$block findRegion spine]
set group [$block findGroup spine]
set box [lindex [$region getBoundaries] 0]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
    $group addInst $inst
    incr joined
  }
}
utl::info FLW 960 "$joined repair cells joined the spine fence"
