source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# PARASITICS
# Routed wires come from the flow's SPEF, read for each corner. Extracting in
# this session annotated the slow corner only, and the fast corner's hold then
# read 20 ps worse than sign-off's. Global routes are estimated, and the placed
# tree's clock wires are taken as M5 as in the flow.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  set parasitics extracted
} elseif {[grt::have_routes]} {
  set parasitics "global routes"
} else {
  set_wire_rc -clock -layer M5
  set parasitics "placement estimate"
}

proc annotate {} {
  switch $::parasitics {
    extracted {
      foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$::stage.spef
      }
    }
    "global routes" { estimate_parasitics -global_routing }
    default { estimate_parasitics -placement }
  }
}
annotate

# CONSTRAINTS
# The committed SDC is read afresh, as sign-off reads it, and not the stage's
# copy. That copy keeps the reference flop chosen when the tree was built,
# which after routing is no longer the one nearest the mean arrival. The
# parasitics are annotated again because OpenSTA times a load set after them
# wrongly until then.
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
source $::env(FLOW_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
annotate

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/tile_$stage.txt w]

source [file join [file dirname [file normalize [info script]]] .. report_common.tcl]

say "$stage, $parasitics"

# TIMING AT EACH CORNER
# The functional figures hold scan_en at 0, as the sign-off mode does.
corners "flow constraints"
set_case_analysis 0 [get_ports scan_en]
corners "functional"

set worst $::env(REPORTS_DIR)/tile_${stage}_worst.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $worst
report_checks -path_delay max -scenes slow -fields {slew cap fanout} >> $worst
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $worst
report_checks -path_delay min -scenes fast -fields {slew cap fanout} >> $worst

# CELLS AND UTILIZATION
# Fill and decap cells are left out, so the figure compares with placement.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($micron * $micron)}]
set cells 0
set slvt 0
set buffers 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[string match {hold*} [$inst getName]]} { incr buffers }
}
say "cells: $cells standard cells without taps, $buffers hold buffers,\
  [format %.1f [expr {100.0 * $slvt / $cells}]]% SLVT"
say "utilization: [format %.0f $area] um2 with taps, [format %.1f [expr {100.0 * $area / $core_area}]]% of [format %.0f $core_area] um2"
close $report
