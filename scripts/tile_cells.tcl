# Every cell of the tile with its centre and its signal nets, for naming the
# hot spots of the IR maps
read_db $::env(TILE_CELLS_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set handle [open $::env(TILE_CELLS_OUT).tmp w]
puts $handle "instance\tcell\tx_um\ty_um\toutputs\tinputs"
foreach inst [$block getInsts] {
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend outputs [$net getName]
    } else {
      lappend inputs [$net getName]
    }
  }
  set box [$inst getBBox]
  puts $handle [join [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
    [format %.3f [expr {0.5 * ([$box xMin] + [$box xMax]) / $micron}]] \
    [format %.3f [expr {0.5 * ([$box yMin] + [$box yMax]) / $micron}]] \
    [join $outputs ,] [join $inputs ,]] \t]
}
close $handle
file rename -force $::env(TILE_CELLS_OUT).tmp $::env(TILE_CELLS_OUT)
