# SESSION
# The first line of flat_run.txt is the session's verdict, done or FAILED,
# which the map step reads.
set started [clock milliseconds]
set out $::env(IR_FLAT_OUT)
set report $out/flat_run.txt
set lines {}
file mkdir $out
file delete $report $out/VDD.voltage.csv $out/VSS.voltage.csv

proc stop {text} {
  set handle [open $::report w]
  puts $handle "FAILED: $text"
  close $handle
  puts "Error: $text"
  exit 1
}

proc say {text} {
  lappend ::lines $text
  puts $text
}

# INPUTS
# Every file is checked before the databases are read, so that a bad input
# stops the run in seconds.
foreach name {TOP_DB TILE_DB TOP_POWER TILE_POWER SOURCES} {
  set path $::env(IR_FLAT_$name)
  if {![file isfile $path] || ![file readable $path]} {
    stop "cannot read $path"
  }
  say "[string tolower $name]: $path"
}
set supply $::env(IR_FLAT_SUPPLY)
set scale $::env(IR_FLAT_POWER_SCALE)
if {![string is double -strict $supply] || $supply <= 0} {
  stop "supply '$supply' is not a voltage"
}
if {![string is double -strict $scale] || $scale <= 0} {
  stop "power scale '$scale' is not a factor"
}
say "power_scale $scale"

# POWER FILES
# Sign-off's instance tables name cells without the database's escapes.
proc read_power {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {[string index $text end] ne "\n"} {
    stop "$path: the last line has no line end, so the file may be cut short"
  }
  set rows [split [string range $text 0 end-1] \n]
  set header [split [lindex $rows 0] \t]
  set name_column [lsearch -exact $header instance]
  set power_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $power_column < 0} {
    stop "$path: the header has no instance or total_w column"
  }
  set power [dict create]
  set line_number 1
  foreach row [lrange $rows 1 end] {
    incr line_number
    set fields [split $row \t]
    if {[llength $fields] != [llength $header]} {
      stop "$path line $line_number: [llength $fields] fields where the header has [llength $header]"
    }
    set name [lindex $fields $name_column]
    set watts [lindex $fields $power_column]
    if {![string is double -strict $watts] || !($watts >= 0 && $watts < 1.0) || [dict exists $power $name]} {
      stop "$path line $line_number: total_w '$watts' of $name is not a power, or the name is listed twice"
    }
    dict set power $name [expr {$watts * $::scale}]
  }
  return $power
}

set top_power [read_power $::env(IR_FLAT_TOP_POWER)]
set tile_power [read_power $::env(IR_FLAT_TILE_POWER)]

# BUMP SOURCES
# One line per rail under [power], as flow/top/floorplan.py writes it
set handle [open $::env(IR_FLAT_SOURCES)]
set text [read $handle]
close $handle
set point {\[\s*"(\w+)"\s*,\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\]}
foreach net {VDD VSS} {
  if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $text -> body]
      || [string trim [regsub -all $point $body ""] ", "] ne ""} {
    stop "$::env(IR_FLAT_SOURCES): no sources.$net line that is understood"
  }
  set sources($net) [lmap {match layer x y} [regexp -all -inline $point $body] {list $layer $x $y}]
}

# DATABASES
if {[catch {read_db $::env(IR_FLAT_TOP_DB)} message]} {
  stop "read_db $::env(IR_FLAT_TOP_DB): $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set tile_db [odb::dbDatabase_create]
if {[catch {odb::read_db $tile_db $::env(IR_FLAT_TILE_DB)}] || [$tile_db getChip] eq "NULL"} {
  stop "cannot read the tile database $::env(IR_FLAT_TILE_DB)"
}
set tile_block [[$tile_db getChip] getBlock]
set master_name $::env(IR_FLAT_MASTER)
set master [[ord::get_db] findMaster $master_name]
set die [$tile_block getDieArea]
if {$master eq "NULL" || [$tile_block getDbUnitsPerMicron] != $micron
    || [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [list 0 0 [$master getWidth] [$master getHeight]]} {
  stop "the tile database does not match the $master_name abstract of the top"
}
say "session: openroad [ord::openroad_version], [ord::thread_count] threads"

# TOP CELLS
# The tile instances are lumps in the top power file, and their copies below
# replace them.
set scene [sta::cmd_scene]
set tiles {}
set top_cells 0
set top_watts 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[$inst getMaster] eq $master} {
    lappend tiles $inst
  } elseif {![dict exists $top_power $name]} {
    stop "$::env(IR_FLAT_TOP_POWER): no row for top cell $name"
  } else {
    psm::set_inst_power $inst $scene [dict get $top_power $name]
    set top_watts [expr {$top_watts + [dict get $top_power $name]}]
    incr top_cells
  }
}
if {[dict size $top_power] != $top_cells + [llength $tiles] || ![llength $tiles]} {
  stop "$::env(IR_FLAT_TOP_POWER) has [dict size $top_power] rows for $top_cells cells and [llength $tiles] tiles"
}
set tiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles]
say [format "top cells %d power_w %.6e" $top_cells $top_watts]

# TILE CELLS
# Fillers and decaps that draw nothing are left out, which halves the
# instances. Every other cell must have a row in the tile power file.
set tile_cells {}
set left_out 0
foreach inst [$tile_block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $tile_power $name]} {
    stop "$::env(IR_FLAT_TILE_POWER): no row for tile cell $name"
  }
  set tile_master [$inst getMaster]
  if {[$tile_master getType] eq "CORE_SPACER" && [dict get $tile_power $name] == 0} {
    incr left_out
    continue
  }
  set top_master [[ord::get_db] findMaster [$tile_master getName]]
  if {$top_master eq "NULL"} {
    stop "the top database has no master [$tile_master getName] for tile cell $name"
  }
  set box [$inst getBBox]
  lappend tile_cells [list [$inst getName] $top_master [$inst getOrient] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $tile_power $name]]
}
if {[dict size $tile_power] != [llength [$tile_block getInsts]]} {
  stop "$::env(IR_FLAT_TILE_POWER) has [dict size $tile_power] rows for [llength [$tile_block getInsts]] cells"
}
say "tile cells [llength $tile_cells] copied, $left_out fillers and decaps without power left out"

# TILE PINS
# The copies must land where the top's M7 vias expect the abstract's pins, so
# every pin shape of the abstract must be a wire of the tile database.
foreach net_name {VDD VSS} {
  set wires {}
  foreach wire [[$tile_block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        lappend wires [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set shapes 0
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $wires} {
        stop "a $net_name pin shape of the $master_name abstract is no wire of the tile database"
      }
      incr shapes
    }
  }
  say "abstract $net_name $shapes pin shapes found in the tile database"
}

# TILE VIAS
# Each tile via is copied box by box under a name of its own. The copies are
# not mirrored, so a via that is not symmetric about its origin stops the run.
set vias [dict create]
foreach via [$tile_block getVias] {
  set copy [odb::dbVia_create $block "${master_name}_[$via getName]"]
  set shapes [lmap box [$via getBoxes] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  foreach shape $shapes {
    lassign $shape layer_name x1 y1 x2 y2
    if {[list $layer_name [expr {-$x2}] $y1 [expr {-$x1}] $y2] ni $shapes
        || [list $layer_name $x1 [expr {-$y2}] $x2 [expr {-$y1}]] ni $shapes} {
      stop "tile via [$via getName] is not symmetric about its origin"
    }
    odb::dbBox_create $copy [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
  }
  dict set vias [$via getName] $copy
}

# PLACEMENT TRANSFORM
# By the tile's orientation, the orientation in the top of a tile cell placed
# R0, MY, MX or R180 in the tile
set turned {
  R0 {R0 R0 MY MY MX MX R180 R180}
  MY {R0 MY MY R0 MX R180 R180 MX}
  MX {R0 MX MY R180 MX R0 R180 MY}
  R180 {R0 R180 MY MX MX MY R180 R0}
}
set width [$master getWidth]
set height [$master getHeight]

proc to_top {x y orient x0 y0} {
  if {$orient in {MY R180}} {
    set x [expr {$::width - $x}]
  }
  if {$orient in {MX R180}} {
    set y [expr {$::height - $y}]
  }
  return [list [expr {$x0 + $x}] [expr {$y0 + $y}]]
}

proc box_to_top {x1 y1 x2 y2 orient x0 y0} {
  lassign [to_top $x1 $y1 $orient $x0 $y0] ax ay
  lassign [to_top $x2 $y2 $orient $x0 $y0] bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# TILE COPIES
foreach tile $tiles {
  set tile_name [$tile getName]
  set orient [$tile getOrient]
  if {![dict exists $turned $orient]} {
    stop "$tile_name is placed $orient, and only R0, MY, MX and R180 are read"
  }
  set tile_box [$tile getBBox]
  set x0 [$tile_box xMin]
  set y0 [$tile_box yMin]
  set outline [lmap value [list $x0 $y0 [$tile_box xMax] [$tile_box yMax]] {format %.3f [expr {double($value) / $micron}]}]

  # Cells
  set watts 0.0
  foreach cell $tile_cells {
    lassign $cell name top_master cell_orient x1 y1 x2 y2 power
    set inst [odb::dbInst_create $block $top_master "$tile_name/$name"]
    $inst setOrient [dict get [dict get $turned $orient] $cell_orient]
    set box [box_to_top $x1 $y1 $x2 $y2 $orient $x0 $y0]
    $inst setLocation {*}[lrange $box 0 1]
    $inst setPlacementStatus FIRM
    set placed [$inst getBBox]
    if {[list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]] ne $box} {
      stop "$tile_name/$name lands at [$placed xMin] [$placed yMin] instead of [lrange $box 0 1]"
    }
    psm::set_inst_power $inst $scene $power
    set watts [expr {$watts + $power}]
  }

  # Supply wiring
  set shapes 0
  foreach net_name {VDD VSS} {
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach tile_wire [[$tile_block findNet $net_name] getSWires] {
      foreach box [$tile_wire getWires] {
        if {![$box isVia]} {
          set corners [box_to_top [$box xMin] [$box yMin] [$box xMax] [$box yMax] $orient $x0 $y0]
          odb::dbSBox_create $wire [$tech findLayer [[$box getTechLayer] getName]] {*}$corners [$box getWireShapeType]
        } elseif {[$box getBlockVia] ne "NULL"} {
          lassign [to_top {*}[$box getViaXY] $orient $x0 $y0] x y
          odb::dbSBox_create $wire [dict get $vias [[$box getBlockVia] getName]] $x $y [$box getWireShapeType]
        } else {
          stop "tile $net_name has a technology via [[$box getTechVia] getName], which is not copied"
        }
        incr shapes
      }
    }
  }

  # The flow marks the port nets dont_touch, which blocks the removal.
  foreach iterm [$tile getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  $tile setDoNotTouch 0
  odb::dbInst_destroy $tile
  say [format "copy %s %s %s cells %d shapes %d power_w %.6e" $tile_name $orient [join $outline] \
    [llength $tile_cells] $shapes $watts]
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# LAYER RESISTANCE
# The platform's LEF gives M8 and M9 no resistance, so they get the figures
# of flow/top/pre_final_report.tcl. Those are in the flow's units, kohm per
# um from the Liberty files, which this session does not read, so the units
# are set first. Without them the two layers come out near zero ohm.
set_cmd_units -resistance kohm -distance um
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    say [format "resistance %s %s %.4g" [$layer getName] [string tolower [$layer getType]] [$layer getResistance]]
  }
}

# SOURCES
# The M9 pins would feed the net over the whole of every strap, so they are
# removed and the bump points go to the solver as a source file. The solver
# ties each point to the nearest node of the net's top layer whatever the
# distance, so every point must lie on a strap of its own net. A supply layer
# below 0.01 ohm per square means a unit went wrong.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps [dict create]
  set top_level 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        set layer [$box getTechLayer]
        if {[$layer getResistance] < 0.01} {
          stop "supply layer [$layer getName] has [$layer getResistance] ohm per square"
        }
        dict lappend straps [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }

  set handle [open $out/$net_name.sources.csv w]
  foreach point $sources($net_name) {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] != $top_level} {
      stop "source point $layer_name $x $y is not on the top layer of $net_name"
    }
    set x_dbu [expr {round($x * $micron)}]
    set y_dbu [expr {round($y * $micron)}]
    set on_strap 0
    foreach strap [dict get $straps $layer_name] {
      lassign $strap x1 y1 x2 y2
      incr on_strap [expr {$x_dbu >= $x1 && $x_dbu <= $x2 && $y_dbu >= $y1 && $y_dbu <= $y2}]
    }
    if {!$on_strap} {
      stop "source point $layer_name $x $y lies on no strap of $net_name"
    }
    set size [expr {double([$layer getWidth]) / $micron}]
    puts $handle [format "%.4f,%.4f,%.4f,%s" $x $y $size [expr {$net_name eq "VDD" ? $supply : 0}]]
  }
  close $handle
  say "sources $net_name [llength $sources($net_name)] points"
}

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
say "supply $supply"
foreach net_name {VDD VSS} {
  if {[catch {analyze_power_grid -net $net_name -vsrc $out/$net_name.sources.csv \
                -voltage_file $out/$net_name.voltage.csv} message]} {
    stop "analyze_power_grid -net $net_name: $message"
  }
  say "analysed $net_name: [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
}

set handle [open $report w]
puts $handle [join [linsert $lines 0 done] \n]
close $handle
