# REGISTER BANDS
# The input register and delay line sit under the north pins with the return
# output register, and the staging banks with the lane result register sit
# above the south pins. Each band is a fence sized from its members' area, so
# that the Benes stages and their settings fill the rows between them. Rows
# are left free between each band and its pins for the port buffers, the
# input multiplexers in the north and the read multiplexers in the south.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_density 0.62

foreach {band side edge_rows patterns} {
  north_registers north 10 {issue_data* delay1_data* delay2_data* delay3_data* ret_data* u_gate_issue.* u_gate_delay* u_gate_return3.*}
  south_registers south 16 {g_bank* result_data* u_gate_result.*}
} {
  set members {}
  set area 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }
  if {![llength $members]} {
    utl::error FLW 905 "Band $band matches no instance"
  }

  set rows [expr {int(ceil($area / $band_density / [$core dx] / $row_height))}]
  set height [expr {$rows * $row_height}]
  set edge [expr {$edge_rows * $row_height}]
  if {$side eq "north"} {
    set y1 [expr {[$core yMax] - $edge}]
    set y0 [expr {$y1 - $height}]
  } else {
    set y0 [expr {[$core yMin] + $edge}]
    set y1 [expr {$y0 + $height}]
  }

  set region [odb::dbRegion_create $block $band]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] $y0 [$core xMax] $y1
  set group [odb::dbGroup_create $region $band]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 906 "Band $band: [llength $members] cells in $rows rows"
}
