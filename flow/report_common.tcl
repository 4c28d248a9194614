# REPORT LINES
# Each line goes to the log and to the report file open as ::report.
proc say {text} {
  puts $text
  puts $::report $text
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# SLACK AT EACH CORNER
proc corners {title} {
  foreach scene {slow fast} {
    set handle [sta::find_scene $scene]
    say "$title, $scene: setup WNS [ps [sta::worst_slack_scene $handle max]] ps,\
      TNS [ps [sta::total_negative_slack_scene_cmd $handle max]] ps,\
      hold WNS [ps [sta::worst_slack_scene $handle min]] ps,\
      TNS [ps [sta::total_negative_slack_scene_cmd $handle min]] ps"
  }
}
