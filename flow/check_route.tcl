source [file dirname [info script]]/settings.tcl

# One mode and corner a session. The pending list names the misses that may stand, by key.
set mode $::env(CHECK_MODE)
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

set failures 0
proc check {ok key text} {
  if {$ok} {
    puts "PASS $key $text"
  } elseif {$key in $::pending_keys} {
    puts "OPEN $key $text (listed in signoff/pending)"
  } else {
    puts "FAIL $key $text"
    incr ::failures
  }
}

read_db $build/eco.odb
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
set sdc_file constraints/${level}_$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}
with_output_to_variable sdc_messages {read_sdc $sdc_file}
puts $sdc_messages
source $platform/setRC.tcl
set block [ord::get_db_block]
set prefix route:$level

# every object that the constraints name exists, and no command of theirs is left without a target
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $sdc_messages]
check [expr {[llength $unmatched] == 0}] $prefix:$mode:constraints \
  "[llength $unmatched] constraint messages of objects not found or commands without effect: [lrange $unmatched 0 3]"

# macros inside the core, on the manufacturing grid, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set illegal {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || [$box xMin] % $grid || [$box yMin] % $grid || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal [$inst getName]
  }
  lappend macros $box
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "overlap $i $j"
    }
  }
}
check [expr {[llength $illegal] == 0}] $prefix:macros "[llength $macros] macros legal; illegal: [lrange $illegal 0 4]"

# every supply pin on its net
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {[llength $unconnected] == 0}] $prefix:supply "[llength $unconnected] supply pins unconnected: [lrange $unconnected 0 4]"

# every signal net with a driver and a load has wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
check [expr {[llength $unrouted] == 0}] $prefix:unrouted "[llength $unrouted] connected nets without wires: [lrange $unrouted 0 4]"

# the router's own violations at the end of the route
set drc_count 0
set drc_report $build/route_drc.rpt
if {![file exists $drc_report]} {
  check 0 $prefix:drc "no violation report from the router"
} else {
  set drc_file [open $drc_report]
  set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
  close $drc_file
  check [expr {$drc_count == 0}] $prefix:drc "$drc_count router violations"
}

# timing on a fresh extraction of the repaired database, with the constraints read again on it, because
# their reference pin follows the clock arrivals when they are read. A layout that extraction refuses fails,
# and the route stage's extraction then stands in, so that the later checks still run.
define_process_corner -ext_model_index 0 rules
set spef $build/check_route_${mode}_$corner.spef
if {[catch {extract_wires $platform/setRC.tcl $platform/rcx_patterns.rules} message]} {
  check 0 $prefix:$mode:$corner:extraction "no extraction of the repaired database: $message"
  set spef $build/route_extracted.spef
} else {
  write_spef $spef
}
read_spef $spef
read_sdc $sdc_file

# an input port that drives nothing (an unread bit of a bus) is listed too, but is no endpoint
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set listed_count 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained -> listed_count
set names {}
foreach line [split $unconstrained "\n"] {
  if {[regexp {^  (\S+)$} $line -> name]} {
    lappend names $name
  }
}
set endpoints {}
foreach name $names {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "input"} {
    lappend endpoints $name
  }
}
if {[llength $names] != $listed_count} {
  lappend endpoints "(listed $listed_count, read [llength $names])"
}
check [expr {[llength $endpoints] == 0}] $prefix:$mode:unconstrained \
  "[llength $endpoints] unconstrained endpoints besides unread inputs: [lrange $endpoints 0 9]"
with_output_to_variable loops {check_setup -loops -generated_clocks}
check [expr {[string trim $loops] eq ""}] $prefix:$mode:setup_checks "timing loops and generated clocks: [string range [string trim $loops] 0 300]"

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
check [expr {$setup >= 0}] $prefix:$mode:$corner:setup [format "setup WNS %.1f ps, TNS %.1f ps" $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
check [expr {$hold >= 0}] $prefix:$mode:$corner:hold [format "hold WNS %.1f ps, TNS %.1f ps" $hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

puts "check_route $level $mode $corner: $failures failed"
if {$failures > 0} {
  exit 1
}
