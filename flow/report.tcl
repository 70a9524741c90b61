# unit of a pin: the instance above its register or macro, with the lanes taken together
proc unit_of {name} {
  set path [lindex [split $name /] 0]
  if {![string match *.* $path]} {
    return [expr {[string match */* $name] ? $path : "port"}]
  }
  regsub {^g_lane\[[0-9]+\]} $path {g_lane[*]} path
  set parts [split $path .]
  if {[lindex $parts 0] eq "g_lane[*]"} {
    return [join [lrange $parts 0 [expr {[llength $parts] > 3 ? 2 : 1}]] .]
  }
  return [lindex $parts 0]
}

# worst paths with their logic depth, slack figures and utilization of a stage
proc report_stage {stage} {
  set out $::build/${stage}_report.txt
  set file [open $out w]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set used 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getName] eq "gpf_slice"} {
      set core_area [expr {$core_area - $area}]
    } else {
      set used [expr {$used + $area}]
    }
    incr cells
  }
  puts $file [format "stage %s of %s" $stage $::level]
  puts $file [format "instances %d" $cells]
  puts $file [format "utilization %.1f %% (cells, taps and srams over the core, less the slices)" [expr {100 * $used / $core_area}]]
  puts $file [format "wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $file [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $file [format "hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $file ""
  set rows {}
  set failing {}
  set units {}
  foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set seen {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [get_full_name [get_property $pin instance]]
      if {[get_property $pin direction] eq "output" && $inst ni $seen} {
        lappend seen $inst
      }
    }
    set row [list $slack [expr {max(0, [llength $seen] - 1)}] $start $end]
    lappend rows $row
    set unit [unit_of $end]
    if {$slack < 0} {
      dict incr failing $unit
    }
    if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
      dict set units $unit $row
    }
  }
  set rows [lsort -real -index 0 $rows]
  puts $file "worst endpoint of each unit"
  puts $file "unit failing_endpoints slack_ps levels startpoint endpoint"
  foreach {unit row} [lsort -stride 2 -real -index {1 0} $units] {
    set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
    puts $file [format "%s %d %.1f %d %s %s" $unit $count {*}$row]
  }
  puts $file ""
  puts $file "worst paths"
  puts $file "slack_ps levels startpoint endpoint"
  foreach row [lrange $rows 0 39] {
    puts $file [format "%.1f %d %s %s" {*}$row]
  }
  puts $file ""
  close $file
  with_output_to_variable setup_checks {check_setup -verbose}
  set file [open $out a]
  puts $file "check_setup"
  puts $file [string range $setup_checks 0 20000]
  puts $file ""
  close $file
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $out
  puts "report: $out"
  puts [exec head -6 $out]
}
