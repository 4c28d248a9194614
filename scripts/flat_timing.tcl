# SESSION
set level $::env(FLAT_LEVEL)
set out $::env(FLAT_OUT)
source [file join [file dirname [info script]] session.tcl]

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# SUMMARY
if {$level eq "summary"} {
  say "Flat timing of vcn, written by scripts/flat_timing.tcl from the session reports below"
  say "top $::env(FLAT_TOP_NETLIST) with $::env(FLAT_TOP_SPEF), tile $::env(FLAT_TILE_NETLIST) with $::env(FLAT_TILE_SPEF)"
  say "sessions: [join $::env(FLAT_SESSIONS) {, }]"
  set sessions {}
  foreach session $::env(FLAT_SESSIONS) {
    lappend sessions $session [string map {vcn_tile_ "tile alone " vcn_ "flat " _ " "} $session]
  }
  join_reports $out $sessions
  finish $out/flat_timing.txt 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set session ${level}_${mode}_$corner
set report $out/$session.txt
file delete $report $out/${session}_paths.txt
sta::set_thread_count $::env(FLAT_THREADS)
say "$mode, $corner corner, [expr {$level eq "vcn" ? "vcn flat" : "vcn_tile alone"}]"

# INPUTS
# A missing file ends the session here, since nothing after it could be timed.
set tile_spef $::env(FLAT_TILE_SPEF)
set netlists [list $::env(FLAT_TILE_NETLIST)]
set inputs [list {*}$::env(FLAT_LIBS) $::env(FLAT_TILE_NETLIST) $tile_spef {*}$::env(FLAT_SDC)]
if {$level eq "vcn"} {
  set top_spef $::env(FLAT_TOP_SPEF)
  set netlists [linsert $netlists 0 $::env(FLAT_TOP_NETLIST)]
  lappend inputs $::env(FLAT_TOP_NETLIST) $top_spef
}
if {![llength $::env(FLAT_LIBS)]} {
  fail "no Liberty files for the $corner corner"
}
foreach file $inputs {
  if {![file isfile $file] || ![file size $file]} {
    fail "$file is missing"
  }
}
if {[llength $failures]} {
  finish $report
}

# DESIGN
# The top's netlist instantiates vcn_tile, which the tile's netlist defines.
# Linking without black boxes fails on any cell that no Liberty file or
# netlist defines.
set linked ""
if {[catch {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  set linked [link_design -no_black_boxes $level]
} message] || !$linked} {
  fail "link of $level failed ([expr {$linked eq 0 ? "a module or cell is missing" : [lindex [split $message \n] 0]}], see $session.log)"
  finish $report
}

set tiles {}
if {$level eq "vcn"} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "vcn_tile"} {
      lappend tiles [get_full_name $cell]
    }
  }
  set tiles [lsort $tiles]
  if {![llength $tiles]} {
    fail "the top netlist has no vcn_tile instance"
    finish $report
  }
}

# PARASITICS
# Each copy of the tile gets the tile's SPEF. OpenSTA keeps one parasitic
# network per net and looks it up from the net's top-level end, so a net that
# crosses a tile edge would keep only one of its pieces, and its loads on the
# other side of the edge would see no wire at all. Such nets are therefore
# joined at the tile pins from the top's and the tile's SPEF and read once
# more. SPEF names keep their backslashes, so lines are split on spaces and
# never parsed as Tcl lists.
proc fields {line} {
  return [lsearch -all -inline -not -exact [split $line " \t"] {}]
}

proc spef_name {token map_name} {
  upvar 1 $map_name map
  if {[string index $token 0] ne "*"} {
    return $token
  }
  set colon [string first : $token]
  if {$colon < 0} {
    return $map($token)
  }
  return "$map([string range $token 0 $colon-1])[string range $token $colon end]"
}

# The nets of a SPEF for which the lambda keep, given the net's ports and
# pins, returns true, as a dict of net name to {ports pins caps resistors}.
# Names are resolved through the name map. A coupling cap is grounded on
# whichever of its nodes lies on the net, as read_spef does by default.
proc spef_nets {file keep} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  array set map {}
  set nets [dict create]
  set section header
  set format {*C_UNIT 1PF *R_UNIT 1OHM *DIVIDER / *DELIMITER : *BUS_DELIMITER {[]}}
  foreach line [split $text \n] {
    set words [fields $line]
    set word [lindex $words 0]
    switch -- $word {
      "" continue
      *C_UNIT - *R_UNIT - *DIVIDER - *DELIMITER - *BUS_DELIMITER {
        if {[join [lrange $words 1 end] ""] ne [dict get $format $word]} {
          error "$file: [join $words] is not supported"
        }
        continue
      }
      *NAME_MAP - *PORTS - *POWER_NETS - *GROUND_NETS - *CONN - *CAP - *RES {
        set section $word
        continue
      }
      *D_NET {
        set section net
        set name [spef_name [lindex $words 1] map]
        lassign {} ports pins caps resistors
        continue
      }
      *END {
        if {[apply $keep $ports $pins]} {
          dict set nets $name [list $ports $pins $caps $resistors]
        }
        set section between
        continue
      }
    }
    switch -- $section {
      *NAME_MAP {
        set map($word) [lindex $words 1]
      }
      *CONN {
        dict set [expr {$word eq "*P" ? "ports" : "pins"}] [spef_name [lindex $words 1] map] [lindex $words 2]
      }
      *CAP {
        set nodes [lmap token [lrange $words 1 end-1] {spef_name $token map}]
        set own [lindex $nodes 0]
        foreach node $nodes {
          set colon [string last : $node]
          if {[dict exists $ports $node] || [dict exists $pins $node]
              || ($colon > 0 && [string range $node 0 $colon-1] eq $name)} {
            set own $node
            break
          }
        }
        lappend caps [list $own [lindex $words end]]
      }
      *RES {
        lassign $words -> first second value
        lappend resistors [list [spef_name $first map] [spef_name $second map] $value]
      }
    }
  }
  return $nets
}

proc add_cap {ground_name node value} {
  upvar 1 $ground_name ground
  dict set ground $node [expr {([dict exists $ground $node] ? [dict get $ground $node] : 0.0) + $value}]
}

# Writes every net of the top that reaches a tile pin, joined with the tile's
# own piece behind each such pin. Returns the number of joined nets and of
# tile pins that had no piece in the tile's SPEF.
proc join_boundary_nets {top_spef tile_spef file} {
  set tile_nets [spef_nets $tile_spef {{ports pins} {expr {[dict size $ports] > 0}}}]
  set by_port [dict create]
  dict for {name net} $tile_nets {
    foreach port [dict keys [lindex $net 0]] {
      dict set by_port [string map {\\\[ \[ \\\] \]} $port] $name
    }
  }
  set touches_tile {{ports pins} {
    foreach pin [dict keys $pins] {
      if {[lindex [split $pin :] 0] in $::tiles} { return 1 }
    }
    return 0
  }}
  set text [list {*SPEF "ieee 1481-1999"} {*DESIGN "vcn"} {*DATE ""} {*VENDOR ""} \
    {*PROGRAM "scripts/flat_timing.tcl"} {*VERSION ""} {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"} \
    {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER []} {*T_UNIT 1 NS} {*C_UNIT 1 PF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY} ""]
  set joined 0
  set missing 0
  dict for {name net} [spef_nets $top_spef $touches_tile] {
    lassign $net ports pins caps wires
    set conn {}
    set ground [dict create]
    dict for {port direction} $ports {
      lappend conn "*P $port $direction"
    }
    foreach cap $caps {
      add_cap ground {*}$cap
    }

    dict for {pin direction} $pins {
      lassign [split $pin :] instance port
      if {$instance ni $::tiles} {
        lappend conn "*I $pin $direction"
        continue
      }
      set port [string map {\\\[ \[ \\\] \]} $port]
      if {$instance ni $::annotated || ![dict exists $by_port $port]} {
        incr missing
        continue
      }
      lassign [dict get $tile_nets [dict get $by_port $port]] piece_ports piece_pins piece_caps piece_resistors
      set rename [dict create]
      foreach piece_port [dict keys $piece_ports] {
        dict set rename $piece_port $pin
      }
      dict for {piece_pin piece_direction} $piece_pins {
        lappend conn "*I $instance/$piece_pin $piece_direction"
      }
      foreach cap $piece_caps {
        lassign $cap node value
        add_cap ground [expr {[dict exists $rename $node] ? [dict get $rename $node] : "$instance/$node"}] $value
      }
      foreach resistor $piece_resistors {
        set ends {}
        foreach node [lrange $resistor 0 1] {
          lappend ends [expr {[dict exists $rename $node] ? [dict get $rename $node] : "$instance/$node"}]
        }
        lappend wires [list {*}$ends [lindex $resistor 2]]
      }
    }

    lappend text "*D_NET $name [format %.6g [tcl::mathop::+ 0.0 {*}[dict values $ground]]]" *CONN {*}$conn *CAP
    set index 0
    dict for {node value} $ground {
      lappend text "[incr index] $node [format %.6g $value]"
    }
    lappend text *RES
    set index 0
    foreach resistor $wires {
      lappend text "[incr index] [lindex $resistor 0] [lindex $resistor 1] [format %.6g [lindex $resistor 2]]"
    }
    lappend text *END ""
    incr joined
  }
  set handle [open $file w]
  puts $handle [join $text \n]
  close $handle
  return [list $joined $missing]
}

# FLAT_SPEF_INSTANCES can name fewer copies than the netlist holds, which the
# bad-input target uses to leave one tile without parasitics.
if {[catch {
  if {$level eq "vcn"} {
    set annotated [expr {[string trim $::env(FLAT_SPEF_INSTANCES)] eq "" ? $tiles : [fields $::env(FLAT_SPEF_INSTANCES)]}]
    foreach tile $tiles {
      if {$tile in $annotated} {
        read_spef -path $tile $tile_spef
      } else {
        fail "$tile has no SPEF"
      }
    }
    read_spef $top_spef
    set joined_spef $out/${session}_boundary.spef
    lassign [join_boundary_nets $top_spef $tile_spef $joined_spef] joined missing
    read_spef $joined_spef
  } else {
    read_spef $tile_spef
  }
} message]} {
  fail "SPEF not read: [lindex [split $message \n] 0]"
  finish $report
}

# Drivers that report_parasitic_annotation lists, on nets without parasitics
# or with parasitics on part of their pins. A driver with no load is only
# counted (the clock tree's dummy loads leave their outputs open), and a line
# not understood counts as a net without parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [dict create bare {} partial {} open 0]
set kind bare
foreach line [split [sta::redirect_string_end] \n] {
  if {$line eq "" || [regexp {^  \S} $line]} continue
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line -> partially]} {
    set kind [expr {$partially eq "" ? "bare" : "partial"}]
  } elseif {![regexp {^ (\S+)$} $line -> name]} {
    dict lappend annotation bare "unread line: $line"
  } else {
    set loads 0
    if {[set pin [sta::find_pin $name]] ne "NULL"} {
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        incr loads [[$connected next] is_load]
      }
      $connected finish
    }
    if {$pin eq "NULL" || $loads} {
      dict lappend annotation $kind $name
    } else {
      dict incr annotation open
    }
  }
}
foreach {kind text} {bare "nets without parasitics" partial "nets with parasitics on part of their pins"} {
  set names [lsort -unique [dict get $annotation $kind]]
  if {[llength $names]} {
    fail "[llength $names] $text"
  }
}

# CONSTRAINTS
# The flow's FLOW_FREE_SCAN frees the test controls for repair. Sign-off holds
# them by case analysis, and so does this session.
unset -nocomplain ::env(FLOW_FREE_SCAN)
set ::clock_tree_built 1

foreach sdc $::env(FLAT_SDC) {
  if {[catch {source $sdc} message]} {
    fail "$sdc not read: [lindex [split $message \n] 0]"
    finish $report
  }
}
set_propagated_clock [all_clocks]

# Registers without a clock and endpoints without a check are left untimed,
# which counts as a failure.
set untimed {}
foreach error [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  lappend untimed [string trimright [regsub {^Warning: } [lindex $error 0] ""] .]
}
foreach text $untimed {
  fail $text
}

# CLOCK REFERENCE
# The SDC takes its port budgets from sign-off's at_mean_arrival. That averages
# the clock arrival of every register clock pin in the session, each taken
# midway between its early and late arrival, and makes the register nearest
# the mean the reference pin. No database is loaded in sta, so no cell counts
# as a macro: in the flat session the mean covers the spine and every register
# of the eight tile copies, and alone it covers the tile's own. OpenSTA then
# launches inputs and captures outputs at that pin's late arrival for setup and
# its early arrival for hold.
proc arrival {pin side} {
  return [get_property $pin arrival_${side}_rise]
}

set references [dict create]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [string range $key 0 [string first , $key]-1]
  set pin $::clock_arrival::chosen($key)
  dict set references $clock $pin
  say [format "  %s: mean over every register %.1f ps, reference %s at %.1f ps (early %.1f, late %.1f)" \
    $clock [mean_clock_arrival $clock] [get_full_name $pin] \
    [expr {([arrival $pin min] + [arrival $pin max]) / 2}] [arrival $pin min] [arrival $pin max]]
}

# TIMING
# The worst path on each side for a path filter, as a dict of max and min to
# {slack startpoint endpoint clock path}, empty where no path exists. The path
# is only valid until the next search, which reading an arrival can start.
proc worst {arguments} {
  set found [dict create max {} min {}]
  foreach path_end [find_timing_paths -path_delay min_max -group_path_count 1 {*}$arguments] {
    set side [$path_end min_max]
    set known [dict get $found $side]
    if {![llength $known] || [$path_end slack] < [lindex $known 0]} {
      dict set found $side [list [$path_end slack] [[[$path_end path] start_path] pin] [$path_end pin] \
        [get_name [$path_end target_clk]] $path_end]
    }
  }
  return $found
}

# Clock arrivals at the launching and the capturing register as the check
# uses them, or at the clock's reference pin for a port
proc clocks {side start end clock} {
  set times {}
  foreach pin [list $start $end] use [expr {$side eq "max" ? {max min} : {min max}}] {
    if {[$pin is_top_level_port]} {
      set pin [expr {[dict exists $::references $clock] ? [dict get $::references $clock] : "NULL"}]
    } else {
      set pin [sta::find_pin "[get_full_name [$pin instance]]/CLK"]
    }
    lappend times [expr {$pin eq "NULL" ? "?" : [format %.1f [arrival $pin $use]]}]
  }
  return [join $times " -> "]
}

set worst_paths [worst {}]
set copies [expr {$level eq "vcn" ? " in [llength $tiles] tiles and the spine" : ""}]
say "  [llength [get_cells -hierarchical *]] instances$copies, [llength $::env(FLAT_LIBS)] Liberty files, [join $::env(FLAT_SDC) { + }]"
foreach check {setup hold} side {max min} {
  set wns [sta::worst_slack_cmd $side]
  say [format "  %-5s WNS %8s ps   TNS %10s ps   %d failing endpoints" $check [ps $wns] \
    [ps [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
  if {[llength [dict get $worst_paths $side]]} {
    lassign [dict get $worst_paths $side] slack start end clock
    say "        worst [get_full_name $start] -> [get_full_name $end], clock [clocks $side $start $end $clock] ps"
  }

  # The tile alone is timed for the comparison of hold inside the tile. Its
  # own slack is judged by the tile's sign-off.
  if {$wns < 0 && $level eq "vcn"} {
    fail "$check WNS [ps $wns] ps at [get_full_name $end]"
  }
}
set gate_enables 0
foreach cell [get_cells -quiet -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]] &&
      [sta::pin_sim_logic_value [get_pins [get_full_name $cell]/SE]] eq "0"} {
    incr gate_enables
  }
}
say "  $gate_enables clock gates with SE held at 0[expr {[llength $untimed] ? ", [join $untimed {, }]" : ", no register or endpoint untimed"}]"
if {$level eq "vcn"} {
  say "  parasitics: tile SPEF on [llength $annotated] of [llength $tiles] tiles and the top SPEF,\
    $joined nets joined across tile pins, $missing tile pins with no piece in the tile SPEF"
}
foreach {kind text} {bare "nets without parasitics" partial "nets with parasitics on part of their pins"} {
  set names [lsort -unique [dict get $annotation $kind]]
  if {[llength $names]} {
    say "  [llength $names] $text: [join [lrange $names 0 7] {, }][expr {[llength $names] > 8 ? ", ..." : ""}]"
  }
}
say "  [dict get $annotation open] open outputs without parasitics, not counted"

# Each row's worst paths are written in full, with the tile pins they cross.
set paths_file $out/${session}_paths.txt
set path_format [list -format full_clock_expanded -fields {input_pin hier_pins slew cap}]
sta::parse_report_path_options report_checks path_format full 0

proc group {title arguments {optional 0}} {
  if {[catch {worst $arguments} found]} {
    fail "$title not timed ([lindex [split $found \n] 0])"
    say [format "  %-36s %-5s %9s" $title both "not timed"]
    return
  }
  set paths {}
  foreach side {max min} {
    lappend paths {*}[lrange [dict get $found $side] 4 4]
  }
  sta::redirect_file_append_begin $::paths_file
  sta::report_path_ends $paths
  sta::redirect_file_end

  foreach side {max min} check {setup hold} {
    if {![llength [dict get $found $side]]} {
      if {!$optional} {
        fail "$title has no $check path"
      }
      say [format "  %-36s %-5s %9s" $title $check none]
      continue
    }
    lassign [dict get $found $side] slack start end clock
    if {$slack < 0} {
      lappend ::negative [list $slack "$check $title"]
    }
    say [format "  %-36s %-5s %9s  %-17s %s -> %s" $title $check [ps $slack] [clocks $side $start $end $clock] \
      [get_full_name $start] [get_full_name $end]]
  }
}

proc pins_of {pattern} {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    fail "no pin matches $pattern"
  }
  return $pins
}

# HOLD INSIDE THE TILE
# Register to register within one tile. The tile alone reads its own SDC, so
# the change in each copy is what the top's clock tree and wiring add.
proc inside_hold {owner from to} {
  if {[catch {dict get [worst [list -from $from -to $to]] min} figures] || ![llength $figures]} {
    fail "no hold path inside $owner"
    return {}
  }
  return $figures
}

say ""
if {$level eq "vcn_tile"} {
  set figures [inside_hold vcn_tile [all_registers -clock_pins] [concat [all_registers -data_pins] [get_pins -quiet */ENA]]]
  if {[llength $figures]} {
    lassign $figures slack start end
    say "  hold inside the tile: [ps $slack] ps, [get_full_name $start] -> [get_full_name $end]"
  }
  finish $report
}

# CLOCK ARRIVAL BY TILE
# Each register's arrival midway between early and late, as the mean above
# counts it. Registers outside the tiles are the spine's.
set main_clock [dict get {func clk shift scan_clk} $mode]
set arrivals [dict create]
foreach pin [all_registers -clock $main_clock -clock_pins] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
  set owner [lindex [split [get_full_name $pin] /] 0]
  dict lappend arrivals [expr {$owner in $tiles ? $owner : "spine"}] [expr {([arrival $pin min] + [arrival $pin max]) / 2}]
}
say [format "  %-12s %9s %9s %9s %9s %9s" "$main_clock at" registers "mean ps" "min ps" "max ps" "range ps"]
foreach owner [list {*}$tiles spine all] {
  set times [expr {$owner eq "all" ? [concat {*}[dict values $arrivals]] : [dict get $arrivals $owner]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  say [format "  %-12s %9d %9.1f %9.1f %9.1f %9.1f" $owner [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high [expr {$high - $low}]]
}

# ENDPOINTS BY TILE
# Register data pins and clock gate enables
set endpoints [dict create]
foreach pin [concat [all_registers -data_pins] [get_pins -quiet -hierarchical */ENA]] {
  set owner [lindex [split [get_full_name $pin] /] 0]
  dict lappend endpoints [expr {$owner in $tiles ? $owner : "spine"}] $pin
}

proc endpoints_of {owner} {
  return [expr {[dict exists $::endpoints $owner] ? [dict get $::endpoints $owner] : {}}]
}

# BOUNDARY PATHS
# The broadcast reaches each tile through the feedthroughs of the tiles
# between it and the spine, out to u_tile3 in the west and u_tile7 in the east.
set negative {}
say ""
say [format "  %-36s %-5s %9s  %-17s %s" "boundary paths" check "slack ps" "clock ps" "startpoint -> endpoint"]
foreach tile $tiles {
  group "broadcast into $tile" [list -through [pins_of $tile/bcast_in*] -to [endpoints_of $tile]]
}
foreach tile {u_tile3 u_tile7} {
  group "hold bit 384 into $tile" [list -through [pins_of "$tile/bcast_in\[384\]"] -to [endpoints_of $tile]]
}
foreach tile {u_tile3 u_tile7} {
  set takes {}
  for {set bit 352} {$bit <= 383} {incr bit} {
    lappend takes {*}[pins_of "$tile/bcast_in\[$bit\]"]
  }
  group "lane takes 352..383 into $tile" [list -through $takes -to [endpoints_of $tile]]
}
group "lane_op_take ports into the spine" [list -from [get_ports lane_op_take*]]
group "register-file data into tiles" [list -from [get_ports {iss0_data* iss1_data*}]]
group "lane results into tiles" [list -from [get_ports lane_res_data*]]
group "tiles to ret_data" [list -to [get_ports ret_data*]]
group "tiles to lane operand ports" [list -to [get_ports {lane_op_data_a* lane_op_data_b*}]]
group "scan_in into tiles" [list -from [get_ports scan_in*] -through [pins_of u_tile*/scan_in*]]
group "tiles to scan_out" [list -through [pins_of u_tile*/scan_out*] -to [get_ports scan_out*]]

# No tile output is wired to the spine in this design, so an empty row is
# the expected result and not a failure.
group "tile outputs into the spine" [list -through [get_pins -quiet -filter "direction == output" u_tile*/*] \
  -to [endpoints_of spine]] 1

if {[llength $negative]} {
  lassign [lindex [lsort -real -index 0 $negative] 0] slack title
  fail "negative slack in [llength $negative] boundary rows, worst $title [ps $slack] ps"
}

# HOLD INSIDE EACH TILE COPY
set alone ""
if {![catch {open $out/vcn_tile_${mode}_$corner.txt} handle]} {
  regexp -line {^  hold inside the tile: (\S+) ps} [read $handle] -> alone
  close $handle
}
say ""
if {$alone eq ""} {
  fail "no hold figure from the tile alone"
  say "  hold inside each tile, flat (no figure from the tile alone)"
} else {
  say "  hold inside each tile, flat, and its change from the tile alone ($alone ps)"
}
foreach tile $tiles {
  set figures [inside_hold $tile [get_pins -quiet $tile/*/CLK] [endpoints_of $tile]]
  if {![llength $figures]} continue
  lassign $figures slack start end
  set change [expr {$alone eq "" ? "" : [format "%+.1f" [expr {[ps $slack] - $alone}]]}]
  say [format "  %-8s %9s ps %8s ps  %s -> %s" $tile [ps $slack] $change [get_full_name $start] [get_full_name $end]]
}

finish $report
