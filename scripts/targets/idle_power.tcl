source flow/settings.tcl
source scripts/targets/report.tcl

# reading one window of a VCD is tool specific, so read_activity_window comes from the tool layer
source $::env(ACTIVITY_HOOK)

set limit_pct 15.0
set least_activity_pct 95.0
set corner [setting CORNER typical]
set ::env(CORNER) $corner
set ::env(SLICE_LIB_DIR) [setting SLICE_LIB_DIR build/gpf_slice]
set netlist [setting POWER_NETLIST $build/final.v]
set spef [setting POWER_SPEF $build/final.spef]
set vcd [setting POWER_VCD build/targets/power/$level.vcd]
set bench_log [setting POWER_BENCH_LOG build/targets/power/$level.log]
set scope [setting POWER_SCOPE [expr {$level eq "gpf_slice" ? "gpf_tb/dut/u_slice0" : "gpf_tb/dut"}]]
set sdc constraints/${level}_func.sdc
target_report_open [setting POWER_REPORT build/targets/idle_power_$level.txt]
set figures_file [file rootname $::target_report(file)].figures
file delete -force $figures_file

set inputs [list $netlist $spef $vcd $bench_log $sdc]
if {$level eq "gpf_top"} {
  lappend inputs $::env(SLICE_LIB_DIR)/gpf_slice_$corner.lib
}
foreach file $inputs {
  if {![file readable $file]} {
    target_abort "cannot read $file"
  }
}

# Windows from the workload run: its window lines where it prints them, else its figures. A name given
# twice with different times is refused, because the window it means is unclear.
set log [open $bench_log]
set lines [split [string trim [read $log]] "\n"]
close $log
set window_names {
  load begin {LOAD_WINDOW_BEGIN {FIGURE load_start_ns}}
  load end {LOAD_WINDOW_END {FIGURE load_end_ns}}
  idle begin {IDLE_WINDOW_BEGIN {FIGURE idle_start_ns}}
  idle end {IDLE_WINDOW_END {FIGURE idle_end_ns}}
}
foreach {window edge keys} $window_names {
  foreach key $keys {
    set values {}
    foreach line $lines {
      if {[string match "$key *" $line]} {
        set value [lindex $line end]
        if {![string is double -strict $value]} {
          target_abort "cannot read the time in '$line' of $bench_log"
        }
        lappend values $value
      }
    }
    if {[llength [lsort -unique -real $values]] > 1} {
      target_abort "$bench_log gives '$key' [llength $values] times: [join $values {, }]"
    }
    if {[llength $values]} {
      set windows($window,$edge) [lindex $values 0]
      break
    }
  }
  if {![info exists windows($window,$edge)]} {
    target_abort "$bench_log gives no $edge of the $window window"
  }
}
if {[string trim [lindex [lsearch -all -inline -not -glob $lines "- *"] end]] ne "BENCH PASS" ||
    [lsearch -glob $lines "*BENCH FAIL*"] >= 0} {
  target_abort "the workload run in $bench_log did not pass"
}
foreach window {load idle} {
  if {$windows($window,end) <= $windows($window,begin)} {
    target_abort "the $window window ends before it begins"
  }
}
puts [format "windows: load %.3f to %.3f ns, idle %.3f to %.3f ns" \
  $windows(load,begin) $windows(load,end) $windows(idle,begin) $windows(idle,end)]

# dump time unit, for the window bounds
set dump [open $vcd]
set header ""
while {[gets $dump line] >= 0 && ![string match *\$enddefinitions* $line]} {
  append header $line " "
}
close $dump
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> step unit]} {
  target_abort "$vcd has no readable \$timescale"
}
set step_ns [expr {$step * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]

source flow/libraries.tcl
read_verilog $netlist
link_design $level
read_sdc $sdc
read_spef $spef

# power groups of report_power, in W
proc power_groups {} {
  with_output_to_variable text {report_power -digits 6}
  set groups {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
      target_abort "report_power gave no $group row"
    }
  }
  return $groups
}

# total power of the macros and slices, one instance a line, in W
proc instance_power {cells} {
  if {[llength $cells] == 0} {
    return 0.0
  }
  with_output_to_variable text {report_power -instances $cells -digits 6}
  set sum 0.0
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage total name] &&
        [string is double -strict $total]} {
      set sum [expr {$sum + $total}]
      incr count
    }
  }
  if {$count != [llength $cells]} {
    target_abort "report_power -instances listed $count of [llength $cells] macros"
  }
  return $sum
}

set macro_masters_all [concat $macro_masters gpf_slice]
set macros [get_cells -quiet -filter "is_memory == 1 || ref_name == gpf_slice" *]
foreach cell $macros {
  if {[get_property $cell ref_name] ni $macro_masters_all} {
    target_abort "[get_full_name $cell] of [get_property $cell ref_name] is no known macro"
  }
}
puts "macros and slices left out: [llength $macros]"

# Standard-cell power is the sum of the sequential, combinational and clock groups. The macro group must
# hold exactly the srams and slices, and the pad group nothing.
foreach window {load idle} {
  set begin [expr {round($windows($window,begin) / $step_ns)}]
  set end [expr {round($windows($window,end) / $step_ns)}]
  read_activity_window $vcd $scope $begin $end

  with_output_to_variable text {report_activity_annotation}
  set pins 0
  set unannotated ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      incr pins $count
      if {$source eq "unannotated"} {
        set unannotated $count
      }
    }
  }
  if {$pins == 0 || $unannotated eq ""} {
    target_abort "report_activity_annotation gave no counts"
  }
  set activity_pct [expr {100.0 * ($pins - $unannotated) / $pins}]
  target_figure ${level}_${window}_activity_pct [format %.1f $activity_pct] $least_activity_pct \
    [expr {$activity_pct >= $least_activity_pct}]

  set groups [power_groups]
  set macro_power [instance_power $macros]
  set macro_group [dict get $groups Macro]
  if {abs($macro_group - $macro_power) > max(1e-7, 0.01 * $macro_power) || [dict get $groups Pad] != 0} {
    target_abort [format "macro group %.3e W against %.3e W of the macros, pad group %s W" \
      $macro_group $macro_power [dict get $groups Pad]]
  }
  set standard [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
  if {$standard <= 0} {
    target_abort "no standard-cell power in the $window window"
  }
  set milliwatts($window) [expr {1e3 * $standard}]
  puts [format "%s: standard cells %.4f mW (sequential %.4f, combinational %.4f, clock %.4f), macros %.4f mW" \
    $window $milliwatts($window) [expr {1e3 * [dict get $groups Sequential]}] \
    [expr {1e3 * [dict get $groups Combinational]}] [expr {1e3 * [dict get $groups Clock]}] [expr {1e3 * $macro_group}]]
}

# the block combines the levels from these figures
set out [open $figures_file w]
puts $out [format "%s load_mw %.6f" $level $milliwatts(load)]
puts $out [format "%s idle_mw %.6f" $level $milliwatts(idle)]
puts $out [format "%s limit_pct %s" $level $limit_pct]
close $out

set share [expr {100.0 * $milliwatts(idle) / $milliwatts(load)}]
target_figure ${level}_idle_share_pct [format %.2f $share] $limit_pct [expr {$share <= $limit_pct}]
target_report_close
