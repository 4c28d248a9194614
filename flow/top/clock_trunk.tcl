# CLOCK TRUNK
# A balanced tree of BUFx12 in the north strip takes clk from its pin to the
# eight tiles' clk pins: a root at the die's centre, one buffer halfway to
# each side, one at the middle of each side's four pins, and one between each
# pair of pins. The row is symmetric about the centre, so every tile pin is
# reached over the same buffers and the same wire. The spine's registers hang
# on a tap of their own beside the innermost west tile pin, on the west
# side's net, so that the spine sees most of the trunk that the tiles see at
# every corner. The builder makes the spine's tree, and the tap is delayed
# after it to meet the tiles' registers (clock_balance.tcl). Run r13 had the
# tap on the innermost west pair's net, which made that pair the latest, and
# the routed trunk is evened out by Vt swaps that must be free to move each
# pair on its own (eco_trunk.tcl). A tap on the root's net needed twelve
# delay buffers, which left the spine 22 ps late at SS and 8 ps early at FF.
# The flow sources this file inside a procedure, so what the procedures
# below share is global.
global trunk_block trunk_master trunk_site trunk_y row_taps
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

# The trunk's buffers stand in the second full-width row of the clock strip,
# above the tiles' row halo, fixed, because the tree builder moved the spine's
# tap to the middle of its registers otherwise. Placed two rows above the
# tiles, inside the halo, where rows exist only over the spine, ten of them had
# no rails and the final report's grid check failed.
set west [lindex $tile_pins 0 1]
set east [lindex $tile_pins end 1]
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $tile_top && [$box xMin] <= $west && [$box xMax] >= $east} {
    lappend strip_rows [$box yMin]
  }
}
if {[llength $strip_rows] < 2} {
  utl::error FLW 979 "No full-width rows above the tiles for the clock trunk"
}
set trunk_y [lindex [lsort -integer -unique $strip_rows] 1]
set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

# A buffer that would cover a tap cell of its row moves east past the tap.
set row_taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP" && ![string match TAP* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$box yMin] == $trunk_y} {
    lappend row_taps [list [$box xMin] [$box xMax]]
  }
}

proc trunk_buffer {name x} {
  global trunk_block trunk_master trunk_site trunk_y row_taps
  set inst [odb::dbInst_create $trunk_block $trunk_master $name]
  set width [$trunk_master getWidth]
  set x [expr {$x - $width / 2}]
  set x [expr {$x - $x % $trunk_site}]
  foreach tap [lsort -integer -index 0 $row_taps] {
    lassign $tap tap_x1 tap_x2
    if {$x < $tap_x2 && $x + $width > $tap_x1} {
      set x [expr {$tap_x2 + ($trunk_site - $tap_x2 % $trunk_site) % $trunk_site}]
    }
  }
  $inst setLocation $x $trunk_y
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

proc mean_x {pins} {
  set sum 0
  foreach pin $pins {
    incr sum [lindex $pin 1]
  }
  return [expr {$sum / [llength $pins]}]
}

# ROOT
set root [trunk_buffer clk_trunk_root $centre]
foreach load $spine_loads {
  $load disconnect
}
[$root findITerm A] connect $clock_net

# SIDES, from the root out
set side_inputs {}
set pair_index 0
set tap [trunk_buffer clk_spine_tap [lindex $tile_pins 3 1]]
foreach side {west east} pins [list [lrange $tile_pins 0 3] [lrange $tile_pins 4 7]] {
  set side_x [mean_x $pins]
  set half [trunk_buffer clk_trunk_${side}_half [expr {($centre + $side_x) / 2}]]
  set middle [trunk_buffer clk_trunk_${side} $side_x]
  lappend side_inputs [$half findITerm A]
  trunk_net clk_trunk_${side}_half $half [list [$middle findITerm A]]
  set pair_inputs {}
  foreach pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
    set buffer [trunk_buffer clk_trunk_pair$pair_index [mean_x $pair]]
    lappend pair_inputs [$buffer findITerm A]
    set loads [lmap pin $pair {lindex $pin 0}]
    trunk_net clk_trunk_pair$pair_index $buffer $loads
    incr pair_index
  }
  if {$side eq "west"} {
    lappend pair_inputs [$tap findITerm A]
  }
  trunk_net clk_trunk_$side $middle $pair_inputs
}

# ROOT NET AND SPINE TAP
trunk_net clk_trunk $root $side_inputs
trunk_net clk_spine $tap $spine_loads
utl::info FLW 982 "Clock trunk to [llength $tile_pins] tile pins, [llength $spine_loads] spine loads on clk_spine"

# The builder makes trees for the spine's tap and for axi_clk only, and leaves
# the trunk as it stands.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets {clk_spine_out axi_clk}]
