# CLOCK ARRIVALS
# Shared by the tap delays after the tree (clock_balance.tcl), the trunk ECO
# on the routed top (eco_trunk.tcl) and the trunk report. Times are in ps, by
# corner.
source [file join [file dirname [file normalize [info script]]] .. .. scripts clock_tree_paths.tcl]

# The tile's insertion at each corner, midway between its shortest and
# longest clock tree path for a rising edge
proc tile_insertion {} {
  set insertion {}
  foreach {corner view} [list slow $::env(TILE_SLOW_LIB) fast $::env(TILE_FAST_LIB)] {
    if {[catch {view_clock_tree_paths $view} paths]} {
      utl::error FLW 985 $paths
    }
    dict set insertion $corner [expr {([dict get $paths min] + [dict get $paths max]) / 2.0}]
  }
  return $insertion
}

# Mean rising arrival of some clock pins, from the sign-off helper that the
# SDC sources
proc mean_arrival {pins clock} {
  sta::worst_slack_cmd max
  set sums {}
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock]} {
      utl::error FLW 984 "No rising $clock arrival at [get_full_name $pin]: $arrivals"
    }
    dict for {corner seconds} [dict get $arrivals $clock] {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + $seconds * 1e12 / [llength $pins]}]
    }
  }
  return $sums
}

# The spine's clk registers and the axi_clk registers, as {clk PINS axi_clk PINS}
proc spine_clock_pins {} {
  set groups [dict create clk {} axi_clk {}]
  foreach pin [all_registers -clock_pins] {
    if {[string match u_tile* [get_full_name $pin]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      utl::error FLW 986 "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    dict lappend groups [get_name [lindex $clocks 0]] $pin
  }
  return $groups
}

# The tiles' registers: the mean arrival at their clk pins and the insertion
# of the tile's own tree
proc tile_register_arrival {insertion} {
  set target {}
  dict for {corner arrival} [mean_arrival [get_pins u_tile*/clk] clk] {
    dict set target $corner [expr {$arrival + [dict get $insertion $corner]}]
  }
  return $target
}

# The trunk's nine sinks by corner: each tile's clk pin, and the spine's
# registers less the tile's insertion
proc sink_arrivals {insertion spine_pins} {
  set arrivals {}
  foreach pin [get_pins u_tile*/clk] {
    dict set arrivals [lindex [split [get_full_name $pin] /] 0] [mean_arrival [list $pin] clk]
  }
  dict for {corner time} [mean_arrival $spine_pins clk] {
    dict set arrivals spine $corner [expr {$time - [dict get $insertion $corner]}]
  }
  return $arrivals
}

proc sink_spread {arrivals corner} {
  set times [lmap {sink arrival} $arrivals {dict get $arrival $corner}]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

proc sink_line {arrivals corner} {
  set line {}
  dict for {sink arrival} $arrivals {
    lappend line "$sink [format %.1f [dict get $arrival $corner]]"
  }
  return "clk sinks at $corner (ps): [join $line {, }]; spread [format %.1f [sink_spread $arrivals $corner]]"
}
