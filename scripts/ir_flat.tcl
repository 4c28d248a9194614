# SESSION
set started [clock milliseconds]
set out $::env(IR_FLAT_OUT)
set master_name $::env(IR_FLAT_MASTER)
set supply $::env(IR_FLAT_SUPPLY)
set report $out/flat_run.txt
set lines {}
file mkdir $out
file delete $report $out/VDD.voltage.csv $out/VSS.voltage.csv

proc say {text} {
  lappend ::lines $text
  puts $text
}

proc elapsed {} {
  return [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc stop {text} {
  set handle [open $::report w]
  puts $handle "FAILED: $text"
  close $handle
  puts "Error: $text"
  exit 1
}

proc finish {} {
  set handle [open $::report w]
  puts $handle done
  foreach line $::lines {
    puts $handle $line
  }
  close $handle
  exit 0
}

proc peak_memory_kb {} {
  set handle [open /proc/self/status]
  set text [read $handle]
  close $handle
  if {![regexp -line {^VmHWM:\s+(\d+) kB} $text -> value]} {
    stop "/proc/self/status gives no VmHWM"
  }
  return $value
}

# INPUTS
# Every file is checked before the databases are read, so that a bad input
# stops the run in seconds.
set inputs [dict create top_db $::env(IR_FLAT_TOP_DB) tile_db $::env(IR_FLAT_TILE_DB) \
  top_power $::env(IR_FLAT_TOP_POWER) tile_power $::env(IR_FLAT_TILE_POWER) sources $::env(IR_FLAT_SOURCES)]
dict for {key path} $inputs {
  if {![file isfile $path] || ![file readable $path]} {
    stop "cannot read $path"
  }
}
if {![string is double -strict $supply] || $supply <= 0} {
  stop "supply '$supply' is not a voltage"
}

# POWER FILES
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
    if {![string is double -strict $watts] || !($watts >= 0 && $watts < 1.0)} {
      stop "$path line $line_number: total_w '$watts' of $name is not a power"
    }
    if {[dict exists $power $name]} {
      stop "$path line $line_number: $name is listed twice"
    }
    dict set power $name $watts
  }
  if {![dict size $power]} {
    stop "$path: no rows"
  }
  return $power
}

set top_power [read_power [dict get $inputs top_power]]
set tile_power [read_power [dict get $inputs tile_power]]

# BUMP SOURCES
# The sign-off configuration gives the points as one line per rail under
# [power], which is the form that flow/top/floorplan.py writes.
set handle [open [dict get $inputs sources]]
set section ""
array set sources {}
foreach row [split [read $handle] \n] {
  if {[regexp {^\s*\[([^\]]+)\]\s*$} $row -> section]} {
    continue
  }
  if {$section ne "power" || ![regexp {^\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $row -> net body]} {
    continue
  }
  set point {\[\s*"(\w+)"\s*,\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\]}
  set sources($net) {}
  foreach {match layer x y} [regexp -all -inline $point $body] {
    lappend sources($net) [list $layer $x $y]
  }
  if {[string trim [regsub -all $point $body ""] ", "] ne ""} {
    stop "[dict get $inputs sources]: sources.$net not understood"
  }
}
close $handle
foreach net {VDD VSS} {
  if {![info exists sources($net)] || ![llength $sources($net)]} {
    stop "[dict get $inputs sources]: no sources.$net under \[power\]"
  }
}

# DATABASES
if {[catch {read_db [dict get $inputs top_db]} message]} {
  stop "read_db [dict get $inputs top_db]: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set tile_db [odb::dbDatabase_create]
if {[catch {odb::read_db $tile_db [dict get $inputs tile_db]} message] || [$tile_db getChip] eq "NULL"} {
  stop "cannot read the tile database [dict get $inputs tile_db]"
}
set tile_block [[$tile_db getChip] getBlock]
if {[$tile_block getDbUnitsPerMicron] != $micron} {
  stop "the tile database has [$tile_block getDbUnitsPerMicron] units per um, the top $micron"
}
set master [[ord::get_db] findMaster $master_name]
if {$master eq "NULL"} {
  stop "the top database has no master $master_name"
}
set die [$tile_block getDieArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [list 0 0 [$master getWidth] [$master getHeight]]} {
  stop "the tile die does not match the $master_name abstract"
}
say "session: openroad [ord::openroad_version], [ord::thread_count] threads"
say "top database: [dict get $inputs top_db]"
say "tile database: [dict get $inputs tile_db]"
say "top power: [dict get $inputs top_power]"
say "tile power: [dict get $inputs tile_power]"
say "sources: [dict get $inputs sources]"
say "read: [elapsed] s"

# TOP CELLS
# The tile instances are lumps in the top power file, and their copies below
# replace them. The power files name cells without the database's escapes.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set scene [sta::cmd_scene]
set tiles {}
set top_cells 0
set top_watts 0.0
set top_names [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  dict set top_names $name 1
  if {[$inst getMaster] eq $master} {
    lappend tiles $inst
  } elseif {![dict exists $top_power $name]} {
    stop "[dict get $inputs top_power]: no row for top cell $name"
  } else {
    set watts [dict get $top_power $name]
    psm::set_inst_power $inst $scene $watts
    set top_watts [expr {$top_watts + $watts}]
    incr top_cells
  }
}
if {![llength $tiles]} {
  stop "the top has no instance of $master_name"
}
foreach name [dict keys $top_power] {
  if {![dict exists $top_names $name]} {
    stop "[dict get $inputs top_power]: $name is not an instance of the top"
  }
}
set tiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles]
say [format "top cells %d power_w %.6e" $top_cells $top_watts]

# TILE CELLS
# Fillers and decaps that draw nothing in the power file are left out, which
# halves the instances. Every other cell must have a row there.
set tile_cells {}
set left_out 0
foreach inst [$tile_block getInsts] {
  set name [plain [$inst getName]]
  set tile_master [$inst getMaster]
  if {![dict exists $tile_power $name]} {
    stop "[dict get $inputs tile_power]: no row for tile cell $name"
  }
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
set listed 0
foreach inst [$tile_block getInsts] {
  incr listed [dict exists $tile_power [plain [$inst getName]]]
}
if {$listed != [dict size $tile_power]} {
  stop "[dict get $inputs tile_power]: [expr {[dict size $tile_power] - $listed}] rows name no cell of the tile"
}
say "tile cells [llength $tile_cells] copied, $left_out fillers and decaps without power left out"

proc supply_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "POWER"} {
      lappend pins [$mterm getName] VDD
    } elseif {[$mterm getSigType] eq "GROUND"} {
      lappend pins [$mterm getName] VSS
    }
  }
  return $pins
}

# TILE PINS
# The copies must land where the top's M7 vias expect the abstract's pins, so
# every pin shape of the abstract must be a wire of the tile database.
foreach net_name {VDD VSS} {
  set wires [dict create]
  set tile_net [$tile_block findNet $net_name]
  if {$tile_net eq "NULL"} {
    stop "the tile has no net $net_name"
  }
  foreach wire [$tile_net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict set wires [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
  }
  set mterm [$master findMTerm $net_name]
  if {$mterm eq "NULL"} {
    stop "the $master_name abstract has no pin $net_name"
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![dict exists $wires $shape]} {
        stop "pin shape $shape of $net_name in the $master_name abstract is no wire of the tile database"
      }
      incr shapes
    }
  }
  if {!$shapes} {
    stop "pin $net_name of the $master_name abstract has no shape"
  }
  say "abstract $net_name $shapes pin shapes found in the tile database"
}

# TILE VIAS
# Each tile via is copied box by box under a name of its own. The copies are
# not mirrored, so a via that is not symmetric about its origin stops the run.
set vias [dict create]
foreach via [$tile_block getVias] {
  set copy [odb::dbVia_create $block "${master_name}_[$via getName]"]
  if {$copy eq "NULL"} {
    stop "the top already has a via ${master_name}_[$via getName]"
  }
  set shapes [dict create]
  foreach box [$via getBoxes] {
    dict set shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
  foreach shape [dict keys $shapes] {
    lassign $shape layer_name x1 y1 x2 y2
    if {![dict exists $shapes [list $layer_name [expr {-$x2}] $y1 [expr {-$x1}] $y2]]
        || ![dict exists $shapes [list $layer_name $x1 [expr {-$y2}] $x2 [expr {-$y1}]]]} {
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
set supply_nets [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$tile_block findNet $net_name] eq "NULL"} {
    stop "the top or the tile has no net $net_name"
  }
  dict set supply_nets $net_name $net
}
set pin_cache [dict create]
foreach tile $tiles {
  set tile_name [$tile getName]
  set orient [$tile getOrient]
  if {![dict exists $turned $orient]} {
    stop "$tile_name is placed $orient, and only R0, MY, MX and R180 are read"
  }
  set orients [dict get $turned $orient]
  set tile_box [$tile getBBox]
  set x0 [$tile_box xMin]
  set y0 [$tile_box yMin]
  set outline [list [$tile_box xMin] [$tile_box yMin] [$tile_box xMax] [$tile_box yMax]]

  # Cells
  set cells 0
  set watts 0.0
  foreach cell $tile_cells {
    lassign $cell name top_master cell_orient x1 y1 x2 y2 power
    set inst [odb::dbInst_create $block $top_master "$tile_name/$name"]
    if {$inst eq "NULL"} {
      stop "cannot create $tile_name/$name, the name is taken"
    }
    $inst setOrient [dict get $orients $cell_orient]
    set box [box_to_top $x1 $y1 $x2 $y2 $orient $x0 $y0]
    $inst setLocation {*}[lrange $box 0 1]
    $inst setPlacementStatus FIRM
    set placed [$inst getBBox]
    if {[list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]] ne $box} {
      stop "$tile_name/$name lands at [$placed xMin] [$placed yMin] instead of [lrange $box 0 1]"
    }
    if {![dict exists $pin_cache $top_master]} {
      dict set pin_cache $top_master [supply_pins $top_master]
    }
    foreach {pin net_name} [dict get $pin_cache $top_master] {
      [$inst findITerm $pin] connect [dict get $supply_nets $net_name]
    }
    psm::set_inst_power $inst $scene $power
    set watts [expr {$watts + $power}]
    incr cells
  }

  # Supply wiring
  set shapes 0
  dict for {net_name net} $supply_nets {
    set wire [odb::dbSWire_create $net ROUTED]
    foreach tile_wire [[$tile_block findNet $net_name] getSWires] {
      foreach box [$tile_wire getWires] {
        if {![$box isVia]} {
          set layer [$tech findLayer [[$box getTechLayer] getName]]
          set corners [box_to_top [$box xMin] [$box yMin] [$box xMax] [$box yMax] $orient $x0 $y0]
          odb::dbSBox_create $wire $layer {*}$corners [$box getWireShapeType]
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
  say [format "copy %s %s %s cells %d shapes %d power_w %.6e" $tile_name $orient \
    [join [lmap value $outline {format %.3f [expr {double($value) / $micron}]}]] $cells $shapes $watts]
}
say "copied: [elapsed] s"

# LAYER RESISTANCE
# The platform's LEF gives M8 and M9 no resistance, so they get the figures
# of flow/top/pre_final_report.tcl. Those are in the flow's units, kohm per
# um from the Liberty files, which this session does not read, so the units
# are set first. Without them the two layers come out near zero ohm.
set_cmd_units -resistance kohm -distance um
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A supply layer below 0.01 ohm per square means a unit went wrong.
set used [dict create]
dict for {net_name net} $supply_nets {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  set ohms [$layer getResistance]
  if {[dict exists $used [$layer getName]] && $ohms < 0.01} {
    stop "supply layer [$layer getName] has $ohms ohm per square"
  }
  say [format "resistance %s %s %.4g" [$layer getName] [string tolower [$layer getType]] $ohms]
}

# SOURCES
# The M9 pins would feed the net over the whole of every strap, so they are
# removed and the bump points go to the solver as a source file. The solver
# ties each point to the nearest node of the net's top layer whatever the
# distance, so every point must lie on a strap of its own net. Pin boxes are
# not used for the points, because the solver drops a box that falls inside a
# V8 array, where it has no node, without a message.
dict for {net_name net} $supply_nets {
  set straps [dict create]
  set top_level 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        set layer [$box getTechLayer]
        dict lappend straps [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer_name [[$box getTechLayer] getName]
        if {![dict exists $straps $layer_name]
            || [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni [dict get $straps $layer_name]} {
          stop "a $layer_name pin shape of $net_name is not a strap of the grid"
        }
      }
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
      if {$x_dbu >= $x1 && $x_dbu <= $x2 && $y_dbu >= $y1 && $y_dbu <= $y2} {
        set on_strap 1
        break
      }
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
  set voltages $out/$net_name.voltage.csv
  set points $out/$net_name.sources.csv
  if {[catch {analyze_power_grid -net $net_name -vsrc $points -voltage_file $voltages} message]} {
    stop "analyze_power_grid -net $net_name: $message"
  }
  if {![file isfile $voltages]} {
    stop "analyze_power_grid left no $net_name.voltage.csv"
  }
  say "analysed $net_name: [elapsed] s"
}
say "peak_memory_kb [peak_memory_kb]"
say "elapsed_s [elapsed]"
finish
