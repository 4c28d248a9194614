# A block view's shortest and longest clock tree path for a rising edge, as
# {min PS max PS}; an error when the view cannot be read or lacks either
proc view_clock_tree_paths {view} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set paths {}
  foreach {kind side} {min_clock_tree_path min max_clock_tree_path max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "$view has no $kind"
    }
    dict set paths $side $value
  }
  return $paths
}
