# report file and verdict lines shared by the report scripts; the caller sets report_name first
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/reports/$report_name.rpt"}]
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures 0

proc say {text} {
  global report
  puts $text
  puts $report $text
}

proc result {check ok detail} {
  global failures
  say [format "%s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $check $detail]
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures report report_name
  if {$failures} {
    say "$report_name: $failures failed"
    close $report
    exit 1
  }
  say "$report_name: passed"
  close $report
  exit 0
}
