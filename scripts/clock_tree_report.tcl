# LIMITS AND INPUTS
set stage $::env(CLOCK_STAGE)
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
set clock_name [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "clk"}]
set corners {slow typical fast}

proc finish {failures lines} {
  set text [expr {[llength $failures] ? "FAILED: [join $failures {; }]" : "PASSED"}]
  set handle [open $::env(CLOCK_RESULT) w]
  puts $handle $text
  foreach line $lines {
    puts $handle $line
  }
  close $handle
  puts "clock tree report: $text"
  exit [expr {[llength $failures] ? 1 : 0}]
}

# DESIGN
# A database without its SDC, or a missing Liberty file, is a failure of the
# report and never a pass.
set database $::env(RESULTS_DIR)/$stage.odb
set constraints $::env(RESULTS_DIR)/$stage.sdc
if {[catch {
  foreach file [list $database $constraints] {
    if {![file readable $file]} { error "$file is missing" }
  }
  source $::env(PLATFORM_TCL)
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database
  read_sdc $constraints
} message]} {
  finish [list "cannot read $stage: $message"] {}
}

# PARASITICS
# Routed wires come from the flow's SPEF, read for each corner, since
# extraction in the session annotates one corner only. Before routing, clock
# wires are estimated on M5, where the tree is routed, and signal wires by the
# platform's average.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set spef $::env(RESULTS_DIR)/$::env(CLOCK_STAGE).spef
if {[file exists $spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# MACRO INSERTION
# A tile's registers sit behind its clock pin by the insertion that its view
# gives for each corner, from the shortest to the longest clock tree path. The
# views are read here, because with several corners loaded OpenSTA gives
# every corner the slow view's internal latency.
source [file join [file dirname [file normalize [info script]]] clock_tree_paths.tcl]
set macro_insertion {}
foreach corner $corners {
  set variable TILE_[string toupper $corner]_LIB
  if {![info exists ::env($variable)]} continue
  if {[catch {dict set macro_insertion $corner [view_clock_tree_paths $::env($variable)]} message]} {
    finish [list "the $corner tile view: $message"] {}
  }
}

# ARRIVALS
# Rising clk arrivals in ps, early and late, for each corner at one pin
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
      if {$clock ne $::clock_name} continue
      dict set found $corner $side [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  return $found
}

set source [arrivals [sta::get_port_pin [get_ports $clock_name]]]
set flops [all_registers -edge_triggered -clock_pins -clock $clock_name]
if {![llength $flops]} {
  finish [list "$stage has no flops on $clock_name"] {}
}

# INSERTION AND SKEW BY CORNER
# Insertion counts from the clk pin, so the driving cell that the SDC sets on
# it is left out. Skew is the wider of the early and the late spread.
set failures {}
set lines [list "$stage, $clock_name, [llength $flops] clock pins, $parasitics"]
foreach corner $corners {
  if {![dict exists $source $corner min] || ![dict exists $source $corner max]} {
    lappend failures "$corner: no clock arrival at the $clock_name pin"
    continue
  }
  set first_early {1e9 {}}
  set last_early {-1e9 {}}
  set first_late {1e9 {}}
  set last_late {-1e9 {}}
  set missing 0
  foreach pin $flops {
    set times [arrivals $pin]
    if {![dict exists $times $corner min] || ![dict exists $times $corner max]} {
      incr missing
      continue
    }
    set name [get_full_name $pin]
    set early [expr {[dict get $times $corner min] - [dict get $source $corner min]}]
    set late [expr {[dict get $times $corner max] - [dict get $source $corner max]}]
    set sinks [list [list $early $late $name]]
    # A tile stands for its earliest and its latest register
    if {[[sta::sta_to_db_inst [$pin instance]] isBlock]} {
      if {![dict exists $macro_insertion $corner]} {
        lappend failures "$corner: no tile view for the macro pin $name"
        continue
      }
      set sinks {}
      foreach side {min max} {
        set inside [dict get $macro_insertion $corner $side]
        lappend sinks [list [expr {$early + $inside}] [expr {$late + $inside}] "$name ($side tile register)"]
      }
    }
    foreach sink $sinks {
      lassign $sink early late name
      if {$early < [lindex $first_early 0]} { set first_early [list $early $name] }
      if {$early > [lindex $last_early 0]} { set last_early [list $early $name] }
      if {$late < [lindex $first_late 0]} { set first_late [list $late $name] }
      if {$late > [lindex $last_late 0]} { set last_late [list $late $name] }
    }
  }
  if {$missing} {
    lappend failures "$corner: $missing flops have no propagated $clock_name arrival"
    continue
  }

  set insertion_min [lindex $first_early 0]
  set insertion_max [lindex $last_late 0]
  set skew [expr {max([lindex $last_late 0] - [lindex $first_late 0], [lindex $last_early 0] - [lindex $first_early 0])}]
  lappend lines [format "%s: insertion %.1f to %.1f ps, skew %.1f ps, earliest %s, latest %s" \
    $corner $insertion_min $insertion_max $skew [lindex $first_early 1] [lindex $last_late 1]]
  if {$insertion_max > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps over %s ps at %s" $corner $insertion_max $insertion_limit [lindex $last_late 1]]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps over %s ps" $corner $skew $skew_limit]
  }
}
foreach line $lines {
  puts $line
}
finish $failures $lines
