# INPUTS
set stage $::env(TRUNK_STAGE)
set limit $::env(TRUNK_SPREAD_LIMIT)

proc finish {failures lines} {
  set text [expr {[llength $failures] ? "FAILED: [join $failures {; }]" : "PASSED"}]
  set handle [open $::env(TRUNK_RESULT) w]
  puts $handle $text
  foreach line $lines {
    puts $handle $line
  }
  close $handle
  puts "trunk report: $text"
  exit [expr {[llength $failures] ? 1 : 0}]
}

# DESIGN AND PARASITICS
# Extracted wires from the stage's SPEF (or TRUNK_SPEF), read for each corner,
# otherwise the global routes. A stage with neither is a failure.
if {[catch {
  source $::env(SCRIPTS_DIR)/load.tcl
  foreach file [list $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/$stage.sdc] {
    if {![file readable $file]} { error "$file is missing" }
  }
  load_design $stage.odb $stage.sdc
  set spef [expr {[info exists ::env(TRUNK_SPEF)] ? $::env(TRUNK_SPEF) : "$::env(RESULTS_DIR)/$stage.spef"}]
  if {[file exists $spef]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    set parasitics "extracted ([file tail $spef])"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global routes"
  } else {
    error "$stage has neither a SPEF nor global routes"
  }
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  source [file join [file dirname [file normalize [info script]]] clock_arrivals.tcl]
} message]} {
  finish [list "cannot read $stage: $message"] {}
}

# SINKS
set insertion [tile_insertion]
set arrivals [sink_arrivals $insertion [dict get [spine_clock_pins] clk]]
set failures {}
set lines [list "$stage, $parasitics, tile insertion [format {%.1f ps slow, %.1f ps fast} \
  [dict get $insertion slow] [dict get $insertion fast]]"]
foreach corner {slow fast} {
  lappend lines [sink_line $arrivals $corner]
  set spread [sink_spread $arrivals $corner]
  if {$spread > $limit} {
    lappend failures "the nine sinks [format %.1f $spread] ps apart at $corner, limit $limit"
  }
}
if {[dict size $arrivals] != 9} {
  lappend failures "[dict size $arrivals] sinks, not 9"
}

# WIRES BY LAYER
# Detailed wires once the block has them, otherwise the global routes
set block [ord::get_db_block]
set detailed [grt::have_detailed_route $block]
set names {}
foreach inst [$block getInsts] {
  if {[string match clk_trunk* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
foreach name [lsort -dictionary $names] {
  set net [[[$block findInst $name] findITerm Y] getNet]
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "no rule" : "rule [$rule getName]"}]
  set source [expr {$detailed ? "-detailed_route" : "-global_route"}]
  tee -variable ::trunk_lengths -quiet [list report_wire_length -net [$net getName] $source -verbose]
  set layers [lmap {match layer length} [regexp -all -inline {Layer\s+(M\d+)\s*:\s*([\d.]+)um} $::trunk_lengths] {
    expr {"$layer $length"}
  }]
  if {![llength $layers]} {
    lappend failures "no wire on [$net getName]"
  }
  lappend lines "[$net getName], $rule, [expr {$detailed ? {detailed} : {global}}]: [join $layers {, }] um"
}

finish $failures $lines
