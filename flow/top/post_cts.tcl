source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]

# STRAIGHT DATA NETS
# Each data port meets its tile pin straight across the edge strip, which
# holds no cells, and the tile's own repair covers the paths behind the pin.
# Left free, hold repair at the top's margin buffered 1,036 lane result nets
# at +2 to +12 ps of slack, and detailed placement found no room for them.
set straight 0
foreach net [[ord::get_db_block] getNets] {
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1 || [llength [$net getITerms]] != 1} continue
  if {![[[lindex [$net getITerms] 0] getInst] isBlock]} continue
  $net setDoNotTouch 1
  incr straight
}
utl::info FLW 983 "$straight data nets from a port to a tile pin are left as they are"

source [file join [file dirname [file normalize [info script]]] .. post_cts.tcl]
