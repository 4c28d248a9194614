source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
source $::env(FLOORPLAN_SETTINGS)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/top_place.txt w]

source [file join [file dirname [file normalize [info script]]] .. report_common.tcl]

# TIMING AT EACH CORNER
# The flow leaves scan_en and test_mode free, so the shift paths are timed at
# the functional period too. The functional figures hold both at 0, as the
# sign-off mode does.
corners "flow constraints"
set_case_analysis 0 [get_ports {scan_en test_mode}]
corners "functional"

# NAMED PATHS AT SS
# The far tiles take the broadcast after three feedthroughs. Bit 384 is the
# hold bit, which every forward clock gate of the far tile uses in the same
# cycle, and bits 352 to 383 are the lane takes.
proc far_pins {first last} {
  set pins {}
  foreach tile {u_tile3 u_tile7} {
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend pins [get_pins "$tile/bcast_in\[$bit\]"]
    }
  }
  return $pins
}
foreach {title from to} [list \
  "broadcast to the far tiles" {} [far_pins 0 387] \
  "hold bit, far tiles" {} [far_pins 384 384] \
  "lane takes, far tiles" {} [far_pins 352 383] \
  "lane take inputs" [get_ports lane_op_take*] {} \
  "AXI readies" {} [get_ports {s_axi_awready s_axi_wready s_axi_arready}] \
  "register to register" [all_registers -clock_pins] [all_registers -data_pins]] {
  set options {}
  if {[llength $from]} { lappend options -from $from }
  if {[llength $to]} { lappend options -to $to }
  set path [lindex [find_timing_paths {*}$options -path_delay max -scenes slow -sort_by_slack] 0]
  if {$path eq ""} {
    utl::error FLW 970 "No timed path for $title"
  }
  say "$title: slack [format %.1f [get_property $path slack]] ps,\
    [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
set path [lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack] 0]
say "worst hold at FF: slack [format %.1f [get_property $path slack]] ps,\
  [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $::env(REPORTS_DIR)/top_place_worst.txt
report_checks -path_delay max -scenes slow -to [far_pins 384 384] -format full_clock_expanded \
  -fields {capacitance slew fanout} >> $::env(REPORTS_DIR)/top_place_worst.txt
report_checks -path_delay min -scenes fast -fields {capacitance slew fanout} >> $::env(REPORTS_DIR)/top_place_worst.txt

# CELLS AND SPINE UTILIZATION
set cells 0
set slvt 0
set area 0
set spine_area 0
set outside 0
lassign $spine_box x1 y1 x2 y2
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  set area [expr {$area + $cell_area}]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($micron)}]
  set y [expr {$y / double($micron)}]
  if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
    set spine_area [expr {$spine_area + $cell_area}]
  } else {
    incr outside
  }
}
set spine_size [expr {($x2 - $x1) * ($y2 - $y1)}]
say "cells: $cells standard cells, [format %.0f $area] um2, $outside of them outside the spine,\
  [format %.1f [expr {100.0 * $slvt / $cells}]]% SLVT"
say "spine: [format %.1f [expr {100.0 * $spine_area / $spine_size}]]% of [format %.0f $spine_size] um2"
close $report

# SHAPES FOR THE PICTURE
proc box_line {kind box} {
  global micron
  return "$kind [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]\
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]"
}
set shapes [open $::env(REPORTS_DIR)/top_place_shapes.txt w]
puts $shapes [box_line die [$block getDieArea]]
puts $shapes "spine $spine_box"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $shapes [box_line tile [$inst getBBox]]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    puts $shapes [box_line cell [$inst getBBox]]
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        puts $shapes [box_line "m9_$net" $box]
      }
    }
  }
}
foreach bump $bumps {
  lassign $bump net x y
  set half [expr {$bump_size / 2}]
  puts $shapes "bump_$net [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]"
}
close $shapes
