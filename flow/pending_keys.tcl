# A keyed item that fails counts as open while signoff/pending has a row with its key. Unkeyed items use
# the scripts' own check and always fail.
set pending_keys {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^(\S+)} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $pending_file
}

proc check_keyed {ok key text} {
  if {$ok} {
    puts "PASS $key $text"
  } elseif {$key in $::pending_keys} {
    puts "OPEN $key $text (listed in signoff/pending)"
  } else {
    puts "FAIL $key $text"
    incr ::failures
  }
}
