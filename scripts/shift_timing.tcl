# SESSION
set corner $::env(SHIFT_CORNER)
set out $::env(SHIFT_OUT)
source [file join [file dirname [info script]] session.tcl]

# SUMMARY
if {$corner eq "summary"} {
  set sessions {}
  foreach name $::env(SHIFT_CORNERS) {
    lappend sessions $name "$name corner"
  }
  join_reports $out $sessions
  finish $out/report.txt 0
}

set report $out/$corner.txt
file delete $report

# INPUTS
# A missing file ends the session here, since nothing after it could be timed.
set database $::env(SHIFT_DB)
set spef [string trim $::env(SHIFT_SPEF)]
set sdc $::env(SHIFT_SDC)
set libs $::env(SHIFT_LIBS)
if {![llength $libs]} {
  fail "no Liberty files for the $corner corner"
}
foreach file [list {*}$libs $database $sdc {*}$spef] {
  if {![file isfile $file] || ![file size $file]} {
    fail "$file is missing"
  }
}
if {[llength $failures]} {
  finish $report
}

# DESIGN
if {[catch {
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $database
} message]} {
  fail "$database not read: [lindex [split $message \n] 0]"
  finish $report
}

# PARASITICS
# A routed tile is timed on its SPEF with the clock propagated, as at
# sign-off. A placed tile has no clock tree, so its clock stays ideal.
if {[catch {
  if {$spef ne ""} {
    read_spef $spef
    set ::clock_tree_built 1
    set parasitics "$spef, clock propagated"
  } else {
    source $::env(SHIFT_RC)
    estimate_parasitics -placement
    set parasitics "wires estimated from placement, clock ideal"
  }
} message]} {
  fail "parasitics not read: [lindex [split $message \n] 0]"
  finish $report
}

# CONSTRAINTS
# The flow's FLOW_FREE_SCAN frees the test controls for repair. Sign-off holds
# them by case analysis, and so does this session.
unset -nocomplain ::env(FLOW_FREE_SCAN)
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc not read: [lindex [split $message \n] 0]"
  finish $report
}
if {![llength [get_clocks -quiet scan_clk]]} {
  fail "$sdc defines no scan_clk"
  finish $report
}
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# CLOCK EDGES
# Arrivals and slacks read INF where no path reaches the pin.
proc timed {value} {
  return [expr {abs($value) < 1e20}]
}

proc rising {pin} {
  return [expr {[timed [get_property $pin arrival_max_rise]] && [timed [get_property $pin arrival_min_rise]]
    && "scan_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]}]
}

set registers [all_registers -cells]
set unclocked {}
foreach register $registers {
  set pin [$register find_pin CLK]
  if {$pin eq "NULL" || ![rising $pin]} {
    lappend unclocked [get_full_name $register]
  }
}

# CLOCK GATES
# Register clock pins reached from a gate's output through buffers and
# inverters count as behind that gate.
proc clock_loads {pin} {
  set loads {}
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return {}
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [$load instance]
    set lib_cell [$cell liberty_cell]
    if {[$lib_cell is_buffer] || [$lib_cell is_inverter]} {
      lappend loads {*}[clock_loads [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      lappend loads $load
    }
  }
  return $loads
}

set gates {}
foreach cell [get_cells *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gates $cell
  }
}
set passing 0
set behind [dict create]
foreach gate $gates {
  set output [$gate find_pin GCLK]
  incr passing [rising $output]
  foreach load [clock_loads $output] {
    dict set behind [get_full_name [$load instance]] 1
  }
}

# SCAN INPUTS
# Every SI pin must be the endpoint of a setup and of a hold check. Slack is
# given for the flops behind a gate and for the others, and judged at sign-off.
set scan_pins [get_pins -hierarchical */SI]
set untimed [dict create setup {} hold {}]
set worst [dict create]
set counts [dict create gated 0 ungated 0]
foreach pin $scan_pins {
  set group [expr {[dict exists $behind [get_full_name [$pin instance]]] ? "gated" : "ungated"}]
  dict incr counts $group
  foreach check {setup hold} side {max min} {
    set slack [get_property $pin slack_$side]
    if {![timed $slack]} {
      dict lappend untimed $check [get_full_name $pin]
      continue
    }
    if {![dict exists $worst $group,$check] || $slack < [lindex [dict get $worst $group,$check] 0]} {
      dict set worst $group,$check [list $slack $pin]
    }
  }
}

# REPORT
set label [dict get {slow SS fast FF} $corner]
say "  shift mode at $label: $database, $parasitics"
say "  $sdc, [llength $libs] Liberty files"
say ""
set rows [list \
  registers [llength $registers] \
  "registers with a rising scan_clk edge" [expr {[llength $registers] - [llength $unclocked]}] \
  "clock gates" [llength $gates] \
  "clock gates passing a rising scan_clk edge" $passing \
  "scan flops (cells with an SI pin)" [llength $scan_pins] \
  "scan flops behind a clock gate" [dict get $counts gated] \
  "scan flops not gated" [dict get $counts ungated] \
  "SI pins with a setup path" [expr {[llength $scan_pins] - [llength [dict get $untimed setup]]}] \
  "SI pins with a hold path" [expr {[llength $scan_pins] - [llength [dict get $untimed hold]]}]]
foreach {title count} $rows {
  say [format "  %-44s %6d" $title $count]
  if {!$count} {
    fail "no $title"
  }
}

say ""
say [format "  %-26s %-5s %9s  %s" "worst slack to SI" check "slack ps" "startpoint -> endpoint"]
foreach check {setup hold} side {max min} {
  foreach group {gated ungated} title {"behind a clock gate" "not gated"} {
    if {![dict exists $worst $group,$check]} {
      say [format "  %-26s %-5s %9s" $title $check none]
      continue
    }
    lassign [dict get $worst $group,$check] slack pin
    set start ?
    foreach path_end [find_timing_paths -to $pin -path_delay $side -group_path_count 1] {
      set start [get_full_name [[[$path_end path] start_path] pin]]
    }
    say [format "  %-26s %-5s %9.1f  %s -> %s" $title $check $slack $start [get_full_name $pin]]
  }
}

# VERDICT
if {[llength $unclocked]} {
  fail "[llength $unclocked] registers without a rising scan_clk edge"
  say ""
  say "  without a rising scan_clk edge: [join [lrange $unclocked 0 4] {, }][expr {[llength $unclocked] > 5 ? ", ..." : ""}]"
}
foreach check {setup hold} {
  set pins [dict get $untimed $check]
  if {[llength $pins]} {
    fail "[llength $pins] SI pins without a $check path"
  }
}
finish $report
