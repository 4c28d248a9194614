# SESSION
set started [clock seconds]
set level $::env(FLAT_LEVEL)
set out $::env(FLAT_OUT)
set failures {}
set lines {}

proc fail {text} {
  lappend ::failures $text
}

proc say {text} {
  lappend ::lines $text
  puts $text
}

proc finish {report} {
  if {$::level ne "summary"} {
    say "  session time [expr {[clock seconds] - $::started}] s"
  }
  set handle [open $report w]
  puts $handle [expr {[llength $::failures] ? "FAILED: [join $::failures {; }]" : "PASSED"}]
  foreach line $::lines {
    puts $handle $line
  }
  close $handle
  puts "[file tail $report]: [expr {[llength $::failures] ? "FAILED" : "PASSED"}]"
  exit [expr {[llength $::failures] ? 1 : 0}]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# SUMMARY
# Joins the session reports. A session that left no report, or one whose first
# line is neither verdict, fails the summary.
if {$level eq "summary"} {
  say "Flat timing of vcn, written by scripts/flat_timing.tcl from the session reports below"
  say "top $::env(FLAT_TOP_NETLIST) with $::env(FLAT_TOP_SPEF), tile $::env(FLAT_TILE_NETLIST) with $::env(FLAT_TILE_SPEF)"
  say "sessions: [join $::env(FLAT_SESSIONS) {, }]"
  foreach session $::env(FLAT_SESSIONS) {
    set file $out/$session.txt
    set label [string map {vcn_tile_ "tile alone " vcn_ "flat " _ " "} $session]
    if {![file readable $file]} {
      fail "$label left no report"
      continue
    }
    set handle [open $file]
    set text [split [string trimright [read $handle]] \n]
    close $handle
    set verdict [lindex $text 0]
    if {[string match "FAILED: *" $verdict]} {
      fail "$label: [string range $verdict 8 end]"
    } elseif {$verdict ne "PASSED"} {
      fail "$label: report not understood"
    }
    say ""
    foreach line [lrange $text 1 end] {
      say $line
    }
  }
  finish $out/flat_timing.txt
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
set netlists [list $::env(FLAT_TILE_NETLIST)]
set tile_spef $::env(FLAT_TILE_SPEF)
set inputs [list {*}$::env(FLAT_LIBS) $::env(FLAT_TILE_NETLIST) $tile_spef $::env(FLAT_CONFIG)]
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

# Modes and their SDC files, as the sign-off configuration lists them
proc mode_sdc {config mode} {
  set handle [open $config]
  set text [read $handle]
  close $handle
  foreach table [lrange [split [string map {{[[mode]]} \x01} $text] \x01] 1 end] {
    if {[regexp -line {^\s*name\s*=\s*"([^"]+)"} $table -> name] && $name eq $mode
        && [regexp -line {^\s*sdc\s*=\s*\[(.*)\]\s*$} $table -> list]} {
      return [regexp -all -inline {[^",\s]+} $list]
    }
  }
  return {}
}
set sdc_files [mode_sdc $::env(FLAT_CONFIG) $mode]
if {![llength $sdc_files]} {
  fail "mode $mode not found in $::env(FLAT_CONFIG)"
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

proc spef_scale {words unit} {
  set factors {FF 1e-15 PF 1e-12 NF 1e-9 OHM 1.0 KOHM 1e3 MOHM 1e6}
  lassign $words -> value name
  set name [string toupper $name]
  if {![string is double -strict $value] || ![dict exists $factors $name]} {
    error "unit not understood: [join $words]"
  }
  return [expr {$value * [dict get $factors $name] / $unit}]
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

# The nets of a SPEF for which the command keep returns true, as a dict of
# net name to {ports pins caps resistors}. Names are resolved through the name
# map, caps are in pF and resistances in ohms.
proc spef_nets {file keep} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  array set map {}
  set nets [dict create]
  set section header
  set cap_scale 1.0
  set res_scale 1.0
  set formats {*DIVIDER / *DELIMITER : *BUS_DELIMITER {[]}}
  foreach line [split $text \n] {
    set words [fields $line]
    if {![llength $words]} continue
    set word [lindex $words 0]
    switch -- $word {
      *C_UNIT { set cap_scale [spef_scale $words 1e-12]; continue }
      *R_UNIT { set res_scale [spef_scale $words 1.0]; continue }
      *DIVIDER - *DELIMITER - *BUS_DELIMITER {
        if {[join [lrange $words 1 end] ""] ne [dict get $formats $word]} {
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
        set ports {}
        set pins {}
        set caps {}
        set resistors {}
        continue
      }
      *END {
        if {[{*}$keep $name $ports $pins]} {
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
        set node [spef_name [lindex $words 1] map]
        if {$word eq "*P"} {
          dict set ports $node [lindex $words 2]
        } else {
          dict set pins $node [lindex $words 2]
        }
      }
      *CAP {
        set nodes {}
        foreach token [lrange $words 1 end-1] {
          lappend nodes [spef_name $token map]
        }
        lappend caps [list $nodes [expr {[lindex $words end] * $cap_scale}]]
      }
      *RES {
        lassign $words -> first second value
        lappend resistors [list [spef_name $first map] [spef_name $second map] [expr {$value * $res_scale}]]
      }
    }
  }
  return $nets
}

# A coupling cap is grounded on whichever of its nodes lies on the net, as
# read_spef does by default.
proc own_node {nodes name ports pins} {
  foreach node $nodes {
    set colon [string last : $node]
    if {[dict exists $ports $node] || [dict exists $pins $node]
        || ($colon > 0 && [string range $node 0 $colon-1] eq $name)} {
      return $node
    }
  }
  return [lindex $nodes 0]
}

proc add_cap {ground_name node value} {
  upvar 1 $ground_name ground
  dict set ground $node [expr {([dict exists $ground $node] ? [dict get $ground $node] : 0.0) + $value}]
}

proc bus_key {name} {
  return [string map {\\\[ \[ \\\] \]} $name]
}

proc tile_port_net {name ports pins} {
  return [expr {[dict size $ports] > 0}]
}

proc top_tile_net {name ports pins} {
  foreach pin [dict keys $pins] {
    if {[lsearch -exact $::tiles [lindex [split $pin :] 0]] >= 0} {
      return 1
    }
  }
  return 0
}

# Writes every net of the top that reaches a tile pin, joined with the tile's
# own piece behind each such pin. Returns the number of joined nets and of
# tile pins that had no piece in the tile's SPEF.
proc join_boundary_nets {top_spef tile_spef file} {
  set tile_nets [spef_nets $tile_spef tile_port_net]
  set by_port [dict create]
  dict for {name net} $tile_nets {
    foreach port [dict keys [lindex $net 0]] {
      dict set by_port [bus_key $port] $name
    }
  }
  set text [list {*SPEF "ieee 1481-1999"} {*DESIGN "vcn"} {*DATE ""} {*VENDOR ""} \
    {*PROGRAM "scripts/flat_timing.tcl"} {*VERSION ""} {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"} \
    {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER []} {*T_UNIT 1 NS} {*C_UNIT 1 PF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY} ""]
  set joined 0
  set missing 0
  dict for {name net} [spef_nets $top_spef top_tile_net] {
    lassign $net ports pins caps resistors
    set conn {}
    set ground [dict create]
    set wires $resistors
    dict for {port direction} $ports {
      lappend conn "*P $port $direction"
    }
    foreach cap $caps {
      add_cap ground [own_node [lindex $cap 0] $name $ports $pins] [lindex $cap 1]
    }

    dict for {pin direction} $pins {
      lassign [split $pin :] instance port
      if {[lsearch -exact $::tiles $instance] < 0} {
        lappend conn "*I $pin $direction"
        continue
      }
      if {[lsearch -exact $::annotated $instance] < 0 || ![dict exists $by_port [bus_key $port]]} {
        incr missing
        continue
      }
      set piece [dict get $by_port [bus_key $port]]
      lassign [dict get $tile_nets $piece] piece_ports piece_pins piece_caps piece_resistors
      set rename [dict create]
      foreach piece_port [dict keys $piece_ports] {
        dict set rename $piece_port $pin
      }
      dict for {piece_pin piece_direction} $piece_pins {
        lappend conn "*I $instance/$piece_pin $piece_direction"
      }
      foreach cap $piece_caps {
        set node [own_node [lindex $cap 0] $piece $piece_ports $piece_pins]
        add_cap ground [expr {[dict exists $rename $node] ? [dict get $rename $node] : "$instance/$node"}] [lindex $cap 1]
      }
      foreach resistor $piece_resistors {
        set ends {}
        foreach node [lrange $resistor 0 1] {
          lappend ends [expr {[dict exists $rename $node] ? [dict get $rename $node] : "$instance/$node"}]
        }
        lappend wires [list {*}$ends [lindex $resistor 2]]
      }
    }

    set total 0.0
    foreach value [dict values $ground] {
      set total [expr {$total + $value}]
    }
    lappend text "*D_NET $name [format %.6g $total]" *CONN {*}$conn *CAP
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

# Driver pins that report_parasitic_annotation lists, as nets without
# parasitics and nets with parasitics on only part of their pins. A pin that
# drives nothing is only counted (the clock tree's dummy loads leave their
# outputs open), and a line not understood counts as a net without
# parasitics.
proc unannotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set found [dict create bare {} partial {} open 0]
  set kind bare
  foreach line [split $text \n] {
    if {$line eq "" || [regexp {^  \S} $line]} continue
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line -> partially]} {
      set kind [expr {$partially eq "" ? "bare" : "partial"}]
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      dict lappend found bare "unread line: $line"
      continue
    }
    set pin [sta::find_pin $name]
    set loads 0
    if {$pin ne "NULL"} {
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        if {[[$connected next] is_load]} { incr loads }
      }
      $connected finish
    }
    if {$pin eq "NULL" || $loads} {
      dict lappend found $kind $name
    } else {
      dict incr found open
    }
  }
  return $found
}

# FLAT_SPEF_INSTANCES can name fewer copies than the netlist holds, which the
# bad-input target uses to leave one tile without parasitics.
if {[catch {
  if {$level eq "vcn"} {
    set annotated $tiles
    if {[info exists ::env(FLAT_SPEF_INSTANCES)] && [string trim $::env(FLAT_SPEF_INSTANCES)] ne ""} {
      set annotated [fields $::env(FLAT_SPEF_INSTANCES)]
    }
    foreach tile $tiles {
      if {[lsearch -exact $annotated $tile] >= 0} {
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

set annotation [unannotated_nets]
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

# OpenSTA passes no clock edge through an ICG cell whose SE is held at 1, so
# in shift mode every register behind a clock gate would go untimed. The
# gates' SE pins are held at 0 instead, which leaves the clock passing through
# them on ENA. In functional mode they are at 0 already.
set gate_enables {}
foreach pin [get_pins -quiet -hierarchical */SE] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} {
    lappend gate_enables $pin
  }
}
if {[llength $gate_enables]} {
  set_case_analysis 0 $gate_enables
}
foreach sdc $sdc_files {
  if {![file readable $sdc]} {
    fail "$sdc is missing"
    finish $report
  }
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

# TIMING
# The worst path on each side for a path filter, as a dict of max and min to
# {slack startpoint endpoint path}, empty where no path exists. The path is
# only valid until the next search.
proc worst {arguments} {
  set found [dict create max {} min {}]
  foreach path_end [find_timing_paths -path_delay min_max -group_path_count 1 {*}$arguments] {
    set side [$path_end min_max]
    set slack [$path_end slack]
    set known [dict get $found $side]
    if {[llength $known] && [lindex $known 0] <= $slack} continue
    set start [get_full_name [[[$path_end path] start_path] pin]]
    dict set found $side [list $slack $start [get_full_name [$path_end pin]] $path_end]
  }
  return $found
}

proc totals {side} {
  return [list [sta::worst_slack_cmd $side] [sta::total_negative_slack_cmd $side] [sta::endpoint_violation_count $side]]
}

# The tile alone is timed for the comparison of hold inside the tile. Its own
# slack is judged by the tile's sign-off.
set setup [totals max]
set hold [totals min]
set worst_paths [worst {}]
foreach check {setup hold} side {max min} {
  set wns [lindex [set $check] 0]
  if {$wns < 0 && $level eq "vcn"} {
    fail "$check WNS [ps $wns] ps at [lindex [dict get $worst_paths $side] 2]"
  }
}

set copies [expr {$level eq "vcn" ? " in [llength $tiles] tiles and the spine" : ""}]
say "  [llength [get_cells -hierarchical *]] instances$copies, [llength $::env(FLAT_LIBS)] Liberty files, [join $sdc_files { + }]"
foreach check {setup hold} {
  lassign [set $check] wns tns count
  say [format "  %-5s WNS %8s ps   TNS %10s ps   %d failing endpoints" $check [ps $wns] [ps $tns] $count]
}
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  lappend references "$clock at $pin"
}
say "  port budgets count from the mean clock arrival: [join $references {, }]"
say "  [llength $gate_enables] clock gates with SE held at 0[expr {[llength $untimed] ? ", [join $untimed {, }]" : ", no register or endpoint untimed"}]"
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
  foreach side {max min} check {setup hold} {
    set figures [dict get $found $side]
    if {![llength $figures]} {
      if {!$optional} {
        fail "$title has no $check path"
      }
      say [format "  %-36s %-5s %9s" $title $check none]
      continue
    }
    lassign $figures slack start end path
    if {$slack < 0} {
      lappend ::negative [list $slack "$check $title"]
    }
    say [format "  %-36s %-5s %9s  %s -> %s" $title $check [ps $slack] $start $end]
    lappend paths $path
  }
  sta::redirect_file_append_begin $::paths_file
  sta::report_path_ends $paths
  sta::redirect_file_end
}

proc pins_of {pattern} {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    fail "no pin matches $pattern"
  }
  return $pins
}

proc broadcast_bits {tile first last} {
  set pins {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend pins {*}[pins_of "$tile/bcast_in\[$bit\]"]
  }
  return $pins
}

# ENDPOINTS BY TILE
# Register data pins and clock gate enables. Whatever lies outside the tiles
# is the spine.
set endpoints [dict create]
if {$level eq "vcn"} {
  foreach pin [concat [all_registers -data_pins] [get_pins -quiet -hierarchical */ENA]] {
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {[lsearch -exact $tiles $owner] < 0} {
      set owner spine
    }
    dict lappend endpoints $owner $pin
  }
}

proc endpoints_of {owner} {
  return [expr {[dict exists $::endpoints $owner] ? [dict get $::endpoints $owner] : {}}]
}

# BOUNDARY PATHS
# The broadcast reaches each tile through the feedthroughs of the tiles
# between it and the spine, out to u_tile3 in the west and u_tile7 in the east.
set negative {}
if {$level eq "vcn"} {
  say ""
  say [format "  %-36s %-5s %9s  %s" "boundary paths" check "slack ps" "startpoint -> endpoint"]
  foreach tile {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7} {
    group "broadcast into $tile" [list -through [pins_of $tile/bcast_in*] -to [endpoints_of $tile]]
  }
  foreach tile {u_tile3 u_tile7} {
    group "hold bit 384 into $tile" [list -through [broadcast_bits $tile 384 384] -to [endpoints_of $tile]]
  }
  foreach tile {u_tile3 u_tile7} {
    group "lane takes 352..383 into $tile" [list -through [broadcast_bits $tile 352 383] -to [endpoints_of $tile]]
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
  set outputs [get_pins -quiet -filter "direction == output" u_tile*/*]
  group "tile outputs into the spine" [list -through $outputs -to [endpoints_of spine]] 1

  if {[llength $negative]} {
    lassign [lindex [lsort -real -index 0 $negative] 0] slack title
    fail "negative slack in [llength $negative] boundary rows, worst $title [ps $slack] ps"
  }
}

# HOLD INSIDE THE TILES
# Register to register within one tile. The tile alone reads its own SDC, so
# the difference is what the top's clock tree and wiring add.
proc inside_hold {owner} {
  if {$owner eq "vcn_tile"} {
    set from [all_registers -clock_pins]
    set to [concat [all_registers -data_pins] [get_pins -quiet */ENA]]
  } else {
    set from [get_pins -quiet $owner/*/CLK]
    set to [endpoints_of $owner]
  }
  if {[catch {dict get [worst [list -from $from -to $to]] min} figures] || ![llength $figures]} {
    fail "no hold path inside $owner"
    return {}
  }
  return $figures
}

say ""
if {$level eq "vcn_tile"} {
  set figures [inside_hold vcn_tile]
  if {[llength $figures]} {
    lassign $figures slack start end
    say "  hold inside the tile: [ps $slack] ps, $start -> $end"
  }
  finish $report
}

set alone ""
set alone_report $out/vcn_tile_${mode}_$corner.txt
if {[file readable $alone_report]} {
  set handle [open $alone_report]
  regexp -line {^  hold inside the tile: (\S+) ps} [read $handle] -> alone
  close $handle
}
if {$alone eq ""} {
  fail "no hold figure from the tile alone"
  say "  hold inside each tile, flat (no figure from the tile alone)"
} else {
  say "  hold inside each tile, flat, and its change from the tile alone ($alone ps)"
}
foreach tile $tiles {
  set figures [inside_hold $tile]
  if {![llength $figures]} continue
  lassign $figures slack start end
  set change [expr {$alone eq "" ? "" : [format "%+.1f" [expr {[ps $slack] - $alone}]]}]
  say [format "  %-8s %9s ps %8s ps  %s -> %s" $tile [ps $slack] $change $start $end]
}

finish $report
