# Every power source point of the sign-off include must lie inside an M9 wire of
# its own net, or the IR run would feed the grid where no strap is.
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set handle [open $::env(SOURCES)]
set text [read $handle]
close $handle

set checked 0
set missed {}
foreach line [split $text "\n"] {
  if {![regexp {^sources\.(\w+)\s*=\s*(.*)$} $line -> net points]} continue
  set wires {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend wires $box }
    }
  }
  foreach {all layer x y} [regexp -all -inline {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $points] {
    set px [expr {round($x * $micron)}]
    set py [expr {round($y * $micron)}]
    set hit 0
    foreach box $wires {
      if {$px > [$box xMin] && $px < [$box xMax] && $py > [$box yMin] && $py < [$box yMax]} { set hit 1; break }
    }
    if {$layer ne "M9" || !$hit} { lappend missed "$net $layer $x $y" }
    incr checked
  }
}
if {!$checked} {
  puts "FAIL: no source points in $::env(SOURCES)"
  exit 1
}
if {[llength $missed]} {
  puts "FAIL: [llength $missed] of $checked source points lie on no M9 wire of their net, first [lindex $missed 0]"
  exit 1
}
puts "PASS: $checked source points on M9 straps of their nets"
