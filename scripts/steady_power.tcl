# SESSION
set level $::env(STEADY_LEVEL)
set span $::env(STEADY_SPAN)
set report $::env(STEADY_REPORT)
file delete $report
sta::set_thread_count $::env(STEADY_THREADS)

proc finish {verdict lines} {
  set handle [open $::report w]
  puts $handle $verdict
  if {[llength $lines]} {
    puts $handle [join $lines \n]
  }
  close $handle
  puts "[file tail $::report]: $verdict"
  exit [expr {$verdict ne "PASSED"}]
}

# INPUTS
set tile_netlist $::env(STEADY_TILE_NETLIST)
set tile_spef $::env(STEADY_TILE_SPEF)
set netlists [list $tile_netlist]
set inputs [list {*}$::env(STEADY_LIBS) $tile_netlist $tile_spef $::env(STEADY_SDC) $::env(STEADY_SAIF)]
if {$level eq "vcn"} {
  set top_spef $::env(STEADY_TOP_SPEF)
  set netlists [linsert $netlists 0 $::env(STEADY_TOP_NETLIST)]
  lappend inputs $::env(STEADY_TOP_NETLIST) $top_spef
}
if {![llength $::env(STEADY_LIBS)]} {
  finish "FAILED: $span: no typical Liberty files" {}
}
foreach file $inputs {
  if {![file isfile $file] || ![file size $file]} {
    finish "FAILED: $span: $file is missing" {}
  }
}

# DESIGN
# Linking without black boxes fails on any cell that no Liberty file or
# netlist defines.
set linked ""
if {[catch {
  foreach lib $::env(STEADY_LIBS) {
    read_liberty $lib
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  set linked [link_design -no_black_boxes $level]
} message] || !$linked} {
  finish "FAILED: $span: link of $level failed ([lindex [split $message \n] 0])" {}
}

# PARASITICS
# Every tile copy gets the tile's SPEF. OpenSTA keeps one parasitic network
# per net, so a net that crosses a tile pin gets the wire of one side only.
# Both spans carry the same error, which leaves their ratio as it is.
set tiles {}
if {[catch {
  if {$level eq "vcn"} {
    foreach cell [get_cells *] {
      if {[get_property $cell ref_name] eq "vcn_tile"} {
        lappend tiles [get_full_name $cell]
      }
    }
    if {[llength $tiles] != 8} {
      error "the top netlist has [llength $tiles] vcn_tile instances, not 8"
    }
    foreach tile [lsort $tiles] {
      read_spef -path $tile $tile_spef
    }
    read_spef $top_spef
  } else {
    read_spef $tile_spef
  }
} message]} {
  finish "FAILED: $span: parasitics not read ([lindex [split $message \n] 0])" {}
}

# CONSTRAINTS
# Functional mode at the signed-off period, as in the flat timing sessions.
unset -nocomplain ::env(FLOW_FREE_SCAN)
set ::clock_tree_built 1
if {[catch {source $::env(STEADY_SDC)} message]} {
  finish "FAILED: $span: $::env(STEADY_SDC) not read ([lindex [split $message \n] 0])" {}
}
set_propagated_clock [all_clocks]

# ACTIVITY
if {[catch {read_saif -scope $::env(STEADY_SCOPE) $::env(STEADY_SAIF)} message]} {
  finish "FAILED: $span: $::env(STEADY_SAIF) not read ([lindex [split $message \n] 0])" {}
}

# Cells named with a slash come from a list of their own, in toggles per ns.
set listed [dict create]
if {[catch {
  set handle [open $::env(STEADY_SAIF).pins]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    lassign [split $line " "] scope name pin density duty
    dict lappend listed $scope [list $name $pin $density $duty]
  }
  close $handle
  set_cmd_units -time ns
  dict for {scope entries} $listed {
    set cells [dict create]
    foreach cell [get_cells -quiet [expr {$scope eq "-" ? "*" : "$scope/*"}]] {
      dict set cells [string map {\\ {}} [get_name $cell]] $cell
    }
    foreach entry $entries {
      lassign $entry name pin density duty
      if {![dict exists $cells $name]} {
        error "no cell $name under [expr {$scope eq "-" ? "the top" : $scope}]"
      }
      set object [get_pins -quiet -of_objects [dict get $cells $name] -filter "lib_pin_name == $pin"]
      if {[llength $object] != 1} {
        error "no pin $pin on $name"
      }
      set_power_activity -pins $object -density $density -duty $duty
    }
  }
} message]} {
  finish "FAILED: $span: $::env(STEADY_SAIF).pins not applied ([lindex [split $message \n] 0])" {}
}

# Every signal pin of a cell counts, and a net counts by the output pin that
# drives it. Activity from anywhere but the dump counts as unannotated.
set pins 0
set annotated_pins 0
set nets 0
set annotated_nets 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    finish "FAILED: $span: [get_full_name $instance] has no Liberty cell" {}
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set known [expr {[lindex [get_property $pin activity] 2] in {saif user}}]
    incr pins
    incr annotated_pins $known
    if {[get_property $pin direction] eq "output"} {
      incr nets
      incr annotated_nets $known
    }
  }
}

# POWER
set figures [sta::design_power [sta::cmd_scene]]
lassign [lrange $figures 0 3] internal switching leakage total
report_power -digits 4
set lines [list \
  [format "total_mw %.4f" [expr {$total * 1e3}]] \
  [format "internal_mw %.4f" [expr {$internal * 1e3}]] \
  [format "switching_mw %.4f" [expr {$switching * 1e3}]] \
  [format "leakage_mw %.4f" [expr {$leakage * 1e3}]] \
  "pins $annotated_pins $pins" \
  "nets $annotated_nets $nets" \
  "instances [llength [sta::network_leaf_instances]]"]
if {!($total > 0)} {
  finish "FAILED: $span: power is $total W" $lines
}
finish PASSED $lines
