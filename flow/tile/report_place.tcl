source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/tile_place.txt w]

source [file join [file dirname [file normalize [info script]]] .. report_common.tcl]

# TIMING AT EACH CORNER
# The flow leaves scan_en free, so the shift paths are timed at the functional
# period too. The functional figures hold it at 0, as the sign-off mode does.
corners "flow constraints"
set_case_analysis 0 [get_ports scan_en]
corners "functional"

# NAMED PATHS AT SS
# Bit 384 is the hold bit, which the forward clock gates use in the cycle it
# arrives, and bits 352 to 383 are the lane takes.
proc bits {first last} {
  set pins {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend pins [get_ports "bcast_in\[$bit\]"]
  }
  return $pins
}
foreach {title from to} [list \
  "broadcast feedthrough" [get_ports bcast_in*] [get_ports bcast_out*] \
  "hold bit to the clock gates" [bits 384 384] [get_pins -hierarchical */ENA] \
  "lane takes" [bits 352 383] [all_registers -data_pins] \
  "register-file outputs" [all_registers -clock_pins] [get_ports ret_data*] \
  "lane operand outputs" [all_registers -clock_pins] [get_ports {lane_op_data_a* lane_op_data_b*}] \
  "register to register" [all_registers -clock_pins] [all_registers -data_pins]] {
  set path [lindex [find_timing_paths -from $from -to $to -path_delay max -scenes slow -sort_by_slack] 0]
  if {$path eq ""} {
    utl::error FLW 970 "No timed path for $title"
  }
  say "$title: slack [format %.1f [get_property $path slack]] ps,\
    [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
set worst $::env(REPORTS_DIR)/tile_place_worst.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $worst
report_checks -path_delay max -scenes slow -fields {slew cap fanout} >> $worst
report_checks -path_delay min -scenes fast -fields {slew cap fanout} >> $worst

# CELLS AND UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($micron * $micron)}]
set cells 0
set slvt 0
set flops 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
  set area [expr {$area + $cell_area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[string match SDFH* [$master getName]]} { incr flops }
}
say "cells: $cells standard cells without taps, $flops scan flops, [format %.1f [expr {100.0 * $slvt / $cells}]]% SLVT"
say "utilization: [format %.0f $area] um2 with taps, [format %.1f [expr {100.0 * $area / $core_area}]]% of [format %.0f $core_area] um2"
close $report

# SHAPES FOR THE PICTURE
proc box_line {kind box} {
  global micron
  return "$kind [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]\
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]"
}
set shapes [open $::env(REPORTS_DIR)/tile_place_shapes.txt w]
puts $shapes [box_line die [$block getDieArea]]
puts $shapes [box_line core $core]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $shapes [box_line band $box]
  }
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match SDFH* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[string match bcast_line* [$inst getName]] || [string match {BUF*} $name]} {
    set kind buffer
  } else {
    set kind cell
  }
  puts $shapes [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $shapes [box_line pin [$bterm getBBox]]
}
close $shapes
