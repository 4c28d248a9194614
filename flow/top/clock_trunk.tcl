# CLOCK TRUNK
# A balanced tree of BUFx12 in the north strip takes clk from its pin to the
# eight tiles' clk pins and to a tap for the spine's registers. Its nets are
# routed on M6 under a rule of their own (pre_global_route.tcl), the builder
# makes the spine's tree below the tap, and the tap is delayed after it to
# meet the tiles' registers (clock_balance.tcl).
# The flow sources this file inside a procedure, so what the procedures
# below share is global.
global trunk_block trunk_master trunk_site trunk_y trunk_orient places
set trunk_block [ord::get_db_block]
set block $trunk_block
set micron [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set trunk_site [expr {round(0.054 * $micron)}]

set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
  utl::error FLW 980 "No clk net"
}

# SINKS
# Each tile's clk pin by its x, and every other load of clk for the spine tap
set tile_pins {}
set spine_loads {}
set tile_top 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    lappend tile_pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}]]
    set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
  } elseif {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
    lappend spine_loads $iterm
  }
}
if {[llength $tile_pins] != 8} {
  utl::error FLW 981 "clk reaches [llength $tile_pins] tile pins, not 8"
}
set tile_pins [lsort -integer -index 1 $tile_pins]

proc mean_x {pins} {
  set sum 0
  foreach pin $pins {
    incr sum [lindex $pin 1]
  }
  return [expr {$sum / [llength $pins]}]
}

proc trunk_left {x} {
  global trunk_master trunk_site
  set x [expr {$x - [$trunk_master getWidth] / 2}]
  return [expr {$x - $x % $trunk_site}]
}

proc trunk_buffer {name} {
  global trunk_block trunk_master trunk_y trunk_orient places
  set inst [odb::dbInst_create $trunk_block $trunk_master $name]
  $inst setOrient $trunk_orient
  $inst setLocation [trunk_left [dict get $places $name]] $trunk_y
  $inst setPlacementStatus FIRM
  return $inst
}

# A net is named after its driver with _out, because Yosys refuses a netlist
# in which a cell and a net share a name.
proc trunk_net {name driver loads} {
  global trunk_block
  set net [odb::dbNet_create $trunk_block ${name}_out]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect $net
  }
  return $net
}

# PLACES
# Every buffer stands at the middle of what it drives: the root at the die's
# centre, a half buffer midway to each side, a side buffer at the mean of the
# side's four pins and a pair buffer between the two pins of each pair. The
# mirrored tiles' pins lie within 18 nm of the mirror image of the others'
# about the centre, so every pin is reached over the same buffers and the same
# length of wire.
set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set sides [dict create west [lrange $tile_pins 0 3] east [lrange $tile_pins 4 7]]
set places [dict create clk_trunk_root $centre]
set pair_index 0
dict for {side pins} $sides {
  set side_x [mean_x $pins]
  dict set places clk_trunk_${side}_half [expr {($centre + $side_x) / 2}]
  dict set places clk_trunk_$side $side_x
  foreach pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
    dict set places clk_trunk_pair$pair_index [mean_x $pair]
    incr pair_index
  }
}

# The spine's tap abuts the root on its output side, so its input loads the
# root net at the driver and delays both sides alike. Its tree and delay
# buffers then stand in for the tiles' half, side and pair buffers and their
# own trees, all of them cells, which track each other from SS to FF now that
# the trunk's wide wires add little delay. Runs r13 to r18, on narrow wires,
# kept the tap on the west side's net for that reason.
set width [$trunk_master getWidth]
dict set places clk_spine_tap [expr {$centre + $width}]

# ROW
# The lowest full-width row of the strip in which no buffer covers a tap cell.
# A buffer moved off a tap would put its side out of step with the other. The
# buffers take the row's orientation, since every other row is flipped and a
# buffer in R0 there has its supply pins on the wrong rails.
set west [lindex $tile_pins 0 1]
set east [lindex $tile_pins end 1]
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $tile_top && [$box xMin] <= $west && [$box xMax] >= $east} {
    lappend strip_rows [$box yMin]
    set row_orient([$box yMin]) [$row getOrient]
  }
}
set row_taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP" && ![string match TAP* [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend row_taps [$box yMin] [list [$box xMin] [$box xMax]]
}
set trunk_y ""
foreach y [lsort -integer -unique $strip_rows] {
  set covered 0
  set taps [expr {[dict exists $row_taps $y] ? [dict get $row_taps $y] : {}}]
  dict for {name x} $places {
    set left [trunk_left $x]
    foreach tap $taps {
      if {$left < [lindex $tap 1] && $left + $width > [lindex $tap 0]} {
        incr covered
      }
    }
  }
  if {!$covered} {
    set trunk_y $y
    break
  }
}
if {$trunk_y eq ""} {
  utl::error FLW 979 "No full-width row above the tiles holds the clock trunk clear of tap cells"
}
set trunk_orient $row_orient($trunk_y)

# ROOT
set root [trunk_buffer clk_trunk_root]
foreach load $spine_loads {
  $load disconnect
}
[$root findITerm A] connect $clock_net

# SIDES, from the root out
set side_inputs {}
set pair_index 0
dict for {side pins} $sides {
  set half [trunk_buffer clk_trunk_${side}_half]
  set middle [trunk_buffer clk_trunk_$side]
  lappend side_inputs [$half findITerm A]
  trunk_net clk_trunk_${side}_half $half [list [$middle findITerm A]]
  set pair_inputs {}
  foreach pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
    set buffer [trunk_buffer clk_trunk_pair$pair_index]
    lappend pair_inputs [$buffer findITerm A]
    trunk_net clk_trunk_pair$pair_index $buffer [lmap pin $pair {lindex $pin 0}]
    incr pair_index
  }
  trunk_net clk_trunk_$side $middle $pair_inputs
}

# ROOT NET AND SPINE TAP
set tap [trunk_buffer clk_spine_tap]
trunk_net clk_trunk $root [linsert $side_inputs end [$tap findITerm A]]
trunk_net clk_spine $tap $spine_loads
utl::info FLW 982 [format "Clock trunk to %d tile pins in the row at y %.3f um, %d spine loads on clk_spine" \
  [llength $tile_pins] [expr {$trunk_y / double($micron)}] [llength $spine_loads]]

# The builder makes trees for the spine's tap and for axi_clk only, and leaves
# the trunk as it stands.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets {clk_spine_out axi_clk}]
