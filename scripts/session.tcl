# SESSION REPORT
# A session gathers its failures and lines, and its report file starts with
# the verdict. A summary session joins the reports of the sessions before it.
set started [clock seconds]
set failures {}
set lines {}

proc fail {text} {
  lappend ::failures $text
}

proc say {text} {
  lappend ::lines $text
  puts $text
}

proc finish {report {timed 1}} {
  if {$timed} {
    say "  session time [expr {[clock seconds] - $::started}] s"
  }
  set failed [llength $::failures]
  set handle [open $report w]
  puts $handle [expr {$failed ? "FAILED: [join $::failures {; }]" : "PASSED"}]
  puts $handle [join $::lines \n]
  close $handle
  puts "[file tail $report]: [expr {$failed ? "FAILED" : "PASSED"}]"
  exit [expr {$failed > 0}]
}

# A session that left no report, or one whose first line is neither verdict,
# fails the summary. SESSIONS holds name and label pairs.
proc join_reports {out sessions} {
  foreach {name label} $sessions {
    if {[catch {open $out/$name.txt} handle]} {
      fail "$label left no report"
      continue
    }
    set text [split [string trimright [read $handle]] \n]
    close $handle
    set verdict [lindex $text 0]
    if {[string match "FAILED: *" $verdict]} {
      fail "$label: [string range $verdict 8 end]"
    } elseif {$verdict ne "PASSED"} {
      fail "$label: report not understood"
    }
    say ""
    foreach line [lrange $text 1 end] {
      say $line
    }
  }
}
