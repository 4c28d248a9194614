# LIMITS AND INPUTS
# Utilization of the standard-cell area (tiles, or the spine's rows at the
# top), SLVT share of the cells, the width of every channel between
# macros, and the end margins from the end macros to the core's edges.
set database $::env(LAYOUT_DB)
set result $::env(LAYOUT_RESULT)
set utilization_limit $::env(UTILIZATION_LIMIT)
set channel_limit $::env(CHANNEL_LIMIT)
set slvt_limit $::env(SLVT_LIMIT)

proc finish {failures lines} {
  set handle [open $::result w]
  puts $handle [expr {[llength $failures] ? "FAILED: [join $failures {; }]" : "PASSED"}]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
  puts [join $lines \n]
  exit [expr {[llength $failures] ? 1 : 0}]
}

if {[catch {read_db $database} message]} {
  finish [list "cannot read $database: $message"] {}
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish [list "$database holds no block"] {}
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures {}
set lines {}

# CELLS
# Fill and decap cells are left out of the area and taps are counted, as in
# sign-off's utilisation figure. The share without taps is reported beside it.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($micron * $micron)}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  finish [list "no standard cells in $database"] {}
}

# UTILIZATION
# Of the core less the macros, as the placer counts it. The top's limit is
# "none": its strips and spine have no target.
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * ($cell_area + $tap_area) / $free_area}]
lappend lines [format "die %.3f x %.3f um, core %.3f x %.3f um (%.0f um2)" \
  [expr {[[$block getDieArea] dx] / $micron}] [expr {[[$block getDieArea] dy] / $micron}] \
  [expr {[$core dx] / $micron}] [expr {[$core dy] / $micron}] $core_area]
lappend lines [format "utilization %.2f%% (%.0f um2 of cells and taps in %.0f um2 free of macros; limit %s%%), %.2f%% without the %.0f um2 of taps" \
  $utilization [expr {$cell_area + $tap_area}] $free_area $utilization_limit [expr {100.0 * $cell_area / $free_area}] $tap_area]
if {$utilization_limit ne "none" && $utilization > $utilization_limit} {
  lappend failures [format "utilization %.2f%% over %s%%" $utilization $utilization_limit]
}

# SLVT
set share [expr {100.0 * $slvt / $cells}]
lappend lines [format "SLVT %.1f%% (%d of %d cells; limit %s%%)" $share $slvt $cells $slvt_limit]
if {$share > $slvt_limit} {
  lappend failures [format "SLVT %.1f%% over %s%%" $share $slvt_limit]
}

# CHANNELS
# Gaps in x between neighbouring macros, held to the limit. The gap between
# the middle two of the row holds the spine, and the end margins from the end
# macros to the core's edges are set by the bump grid, so those are reported
# only and must not be negative.
if {[llength $macros]} {
  set edges [list [list [$core xMin] [$core xMin] "core edge"]]
  foreach inst $macros {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax] [$inst getName]]
  }
  lappend edges [list [$core xMax] [$core xMax] "core edge"]
  set edges [lsort -integer -index 0 $edges]
  set spine [expr {[llength $edges] / 2}]
  for {set index 1} {$index < [llength $edges]} {incr index} {
    lassign [lindex $edges [expr {$index - 1}]] - left_end left
    lassign [lindex $edges $index] right_start - right
    set width [expr {($right_start - $left_end) / $micron}]
    if {$index == $spine} {
      lappend lines [format "spine between %s and %s: %.3f um" $left $right $width]
      continue
    }
    if {$left eq "core edge" || $right eq "core edge"} {
      lappend lines [format "end margin %s to %s: %.3f um" $left $right $width]
      if {$width < 0} {
        lappend failures "$left overlaps $right"
      }
      continue
    }
    lappend lines [format "channel %s to %s: %.3f um" $left $right $width]
    if {$width < 0} {
      lappend failures "$left overlaps $right"
    } elseif {$width > $channel_limit} {
      lappend failures [format "channel %s to %s is %.3f um, over %s" $left $right $width $channel_limit]
    }
  }
}

finish $failures $lines
