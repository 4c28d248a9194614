# UNMATCHED QUERIES
# Every name in the constraints must match something, so each query that
# finds nothing is counted before the constraints are read.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ci_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [ci_QUERY {*}$args]
    if {![llength $found]} { lappend ::unmatched "QUERY $args" }
    return $found
  }]
}

# DESIGN AND CONSTRAINTS
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CI_STAGE).odb
read_sdc $::env(CI_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
foreach query $::unmatched {
  puts "unmatched: $query"
}
if {[llength $::unmatched]} {
  lappend failures "[llength $::unmatched] constraint queries match nothing"
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -loops -multiple_clock -no_clock -generated_clocks
}
puts $setup_text
if {[regexp {(\d+) unconstrained endpoint} $setup_text -> count]} {
  lappend failures "$count unconstrained endpoints"
}
if {[string match *Warning* $setup_text]} {
  lappend failures "check_setup is not clean"
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  puts $message
  lappend failures "illegal placement"
}

# SUPPLIES
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      incr loose
      if {$loose <= 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $message
    lappend failures "$net grid does not reach every cell"
  }
}

# VERDICT
set verdict [open $::env(CI_RESULT) w]
if {[llength $failures]} {
  puts $verdict "FAILED: [join $failures {; }]"
} else {
  puts $verdict "PASSED"
}
close $verdict
puts "CI checks: [expr {[llength $failures] ? [join $failures {; }] : {PASSED}}]"
