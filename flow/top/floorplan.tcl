source $::env(FLOORPLAN_SETTINGS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# TILES
foreach {name x y orientation} $tile_places {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 920 "No tile instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 921 "[$inst getName] is not placed by the floorplan"
  }
}

# Each broadcast output must face its neighbour's input at the same height
set links 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match bcast_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {$other eq $iterm} continue
      if {[[$iterm getBBox] yMin] != [[$other getBBox] yMin]} {
        utl::error FLW 929 "[$inst getName]/[[$iterm getMTerm] getName] does not face its neighbour"
      }
      incr links
    }
  }
}
utl::info FLW 919 "$links broadcast links face their neighbours"

# SPINE FENCE
# Shared logic stays in the spine. Buffers that repair adds later join the
# fence before detailed placement if they land inside it.
lassign [lmap value $spine_box {expr {round($value * $micron)}}] x1 y1 x2 y2
set region [odb::dbRegion_create $block spine]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x1 $y1 $x2 $y2
set group [odb::dbGroup_create $region spine]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_ctrl/* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {!$members} {
  utl::error FLW 922 "No u_ctrl/ instances to fence"
}
utl::info FLW 923 "Spine fence [expr {($x2 - $x1) / double($micron)}] um wide holds $members cells"

# DATA PINS
# Each data port meets exactly one tile pin, whose byte it carries. The top pin
# goes straight above or below it on the same layer, so the route is one
# straight wire across the edge strip.
set buses {
  iss0_data north iss1_data north ret_data north
  lane_op_data_a south lane_op_data_b south lane_res_data south
}
set pin_length 0.2
set placed 0
foreach inst [$block getInsts] {
  if {![regexp {^u_tile([0-7])$} [$inst getName] -> tile]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> bus tile_bit]} continue
    if {![dict exists $buses $bus]} continue

    set bterms [[$iterm getNet] getBTerms]
    if {[llength $bterms] != 1} {
      utl::error FLW 924 "[$inst getName]/[$mterm getName] meets [llength $bterms] ports"
    }
    set bterm [lindex $bterms 0]
    regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> top_bus top_bit
    set element [expr {$tile_bit / 8}]
    set expected [expr {64 * $element + 8 * $tile + $tile_bit % 8}]
    if {$top_bus ne $bus || $top_bit != $expected} {
      utl::error FLW 925 "[$inst getName]/[$mterm getName] meets [$bterm getName], not $bus\[$expected\]"
    }

    set box [$iterm getBBox]
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set width [expr {[$box dx] / double($micron)}]
    if {[dict get $buses $bus] eq "north"} {
      set y [expr {[$die yMax] / double($micron)}]
    } else {
      set y 0
    }
    place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x $y] \
      -pin_size [list $width $pin_length] -force_to_die_boundary
    set placed_box [$bterm getBBox]
    if {[$placed_box xMin] + [$placed_box xMax] != [$box xMin] + [$box xMax]} {
      utl::error FLW 928 "[$bterm getName] moved off the line of [$inst getName]/[$mterm getName]"
    }
    incr placed
  }
}
if {$placed != 6 * 2048} {
  utl::error FLW 926 "Placed $placed data pins, expected [expr {6 * 2048}]"
}
utl::info FLW 927 "Placed $placed data pins over their tile pins"
