# target reports: one figure a line, NAME value limit PASS|FAIL

# an input of a check from the environment, or its default where it is unset or empty
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc target_report_open {file} {
  file mkdir [file dirname $file]
  set ::target_report(file) $file
  set ::target_report(channel) [open $file w]
  set ::target_report(failures) 0
}

proc target_figure {name value limit ok} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr ::target_report(failures)
  }
  set line "$name $value $limit $verdict"
  puts $::target_report(channel) $line
  flush $::target_report(channel)
  puts $line
}

# An input that cannot be read ends the check as a failure, with the reason in the report.
proc target_abort {reason} {
  if {[info exists ::target_report(channel)]} {
    puts $::target_report(channel) "input - - FAIL $reason"
    close $::target_report(channel)
  }
  puts "input - - FAIL $reason"
  exit 1
}

proc target_report_close {} {
  close $::target_report(channel)
  puts "report: $::target_report(file)"
  if {$::target_report(failures) > 0} {
    puts "$::target_report(failures) figures failed"
    exit 1
  }
  exit 0
}
