source flow/settings.tcl
source scripts/targets/report.tcl

# inputs
set corner [setting CORNER slow]
set ::env(CORNER) $corner
set ::env(SLICE_LIB_DIR) [setting SLICE_LIB_DIR build/gpf_slice]
set view [setting FLAT_VIEW flat]
set mode [setting FLAT_MODE func]
set clocks [setting FLAT_CLOCKS propagated]
set top_netlist [setting FLAT_TOP_NETLIST build/gpf_top/final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST build/gpf_slice/final.v]
set top_spef [setting FLAT_TOP_SPEF build/gpf_top/final.spef]
set slice_spef [setting FLAT_SLICE_SPEF build/gpf_slice/final.spef]
set sdc constraints/gpf_top_$mode.sdc
set name ${view}_${mode}_$corner
target_report_open [setting FLAT_REPORT build/targets/flat_timing_$name.txt]
set paths_file [file rootname $::target_report(file)]_paths.txt

if {$view ni {flat view} || $mode ni {func shift} || $clocks ni {propagated ideal}} {
  target_abort "unknown FLAT_VIEW $view, FLAT_MODE $mode or FLAT_CLOCKS $clocks"
}
set inputs [list $top_netlist $top_spef $sdc]
if {$view eq "flat"} {
  lappend inputs $slice_netlist $slice_spef
} else {
  lappend inputs $::env(SLICE_LIB_DIR)/gpf_slice_$corner.lib
}
foreach file $inputs {
  if {![file readable $file]} {
    target_abort "cannot read $file"
  }
}

# The flat view links the slice from its own netlist, so its timing view must stay unread.
if {$view eq "flat"} {
  set level flat
}
source flow/libraries.tcl
read_verilog $top_netlist
if {$view eq "flat"} {
  read_verilog $slice_netlist
}
link_design gpf_top

set slices [lsort [lmap inst [get_cells -quiet -filter "ref_name == gpf_slice" *] {get_full_name $inst}]]
if {[llength $slices] != $slice_count} {
  target_abort "expected $slice_count instances of gpf_slice, found {$slices}"
}
proc read_parasitics {} {
  if {[catch {read_spef $::top_spef} message]} {
    target_abort "cannot read $::top_spef: $message"
  }
  if {$::view eq "flat"} {
    foreach slice $::slices {
      if {[catch {read_spef -path $slice $::slice_spef} message]} {
        target_abort "cannot read $::slice_spef for $slice: $message"
      }
    }
  }
}

# Parasitics come before the constraints, whose port budgets need the clock arrivals. The set_load lines
# come after that first read, so every file is read again in the same order.
read_parasitics
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc

# The top's constraints name the top's own srams. In the flat view the slices' queue banks are timed here too
# and take the slice's 10% derate for a typical-only view.
if {$view eq "flat"} {
  set queue_banks [get_lib_cells -quiet */fakeregfile_128x64]
  set_timing_derate -early 0.90 -cell_delay $queue_banks
  set_timing_derate -late 1.10 -cell_delay $queue_banks
}

read_parasitics

# Nets that carry a constant (tie cells and the buffers behind them) need no parasitics, and estimated
# wires leave them out.
proc constant_driver {pin depth} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set inst [get_cells -of_objects $pin]
  if {[string match TIE* [get_property $inst ref_name]]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
  if {[llength $inputs] == 0} {
    return 0
  }
  foreach input $inputs {
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} {
      return 0
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || ![constant_driver [lindex $drivers 0] [expr {$depth - 1}]]} {
      return 0
    }
  }
  return 1
}

# annotation: every driver with a load must have parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  target_abort "report_parasitic_annotation gave no counts"
}
set loaded_unannotated 0
set constant_unannotated 0
set listed 0
set section ""
foreach line [split $annotation "\n"] {
  set pin_name [string trim $line]
  if {[string match "Found * partially *" $pin_name]} {
    set section partial
    continue
  } elseif {[string match "Found *" $pin_name]} {
    set section unannotated
    continue
  }
  if {$pin_name eq "" || $section ne "unannotated"} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    target_abort "unannotated driver $pin_name not found in the design"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set load_ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $load_ports] == 0} {
    continue
  }
  if {[constant_driver $pin 3]} {
    incr constant_unannotated
  } else {
    incr loaded_unannotated
  }
}
if {$listed != $unannotated_count} {
  target_abort "report_parasitic_annotation counted $unannotated_count drivers and listed $listed"
}
target_figure ${name}_unannotated_loaded_drivers $loaded_unannotated 0 [expr {$loaded_unannotated == 0}]
puts "unannotated drivers of constant nets: $constant_unannotated"
target_figure ${name}_partially_annotated_drivers $partial_count 0 [expr {$partial_count == 0}]

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# owner of a path's end: a slice, the top's own logic or a port
proc owner {pin_name} {
  if {[regexp {^(u_slice\d+)/} $pin_name -> slice]} {
    return $slice
  }
  expr {[string first / $pin_name] < 0 ? "port" : "top"}
}

proc by_slack {a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}

# setup and hold over the whole design
set checks {setup max hold min}
foreach {check side} $checks {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    target_abort "no $check paths found"
  }
  set worst [ps [sta::worst_slack_cmd $side]]
  set total [ps [sta::total_negative_slack_cmd $side]]
  target_figure ${name}_${check}_wns_ps $worst 0 [expr {$worst >= 0}]
  target_figure ${name}_${check}_tns_ps $total 0 [expr {$total >= 0}]
}

# worst slack of the endpoints inside each slice, to compare with the slice timed alone
if {$view eq "flat"} {
  foreach {check side} $checks {
    set worst_inside {}
    foreach slice $slices {
      set ends [find_timing_paths -to [get_cells $slice/*] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        target_abort "no $check paths end inside $slice"
      }
      lappend worst_inside [get_property [lindex $ends 0] slack]
    }
    set worst [format %.1f [tcl::mathfunc::min {*}$worst_inside]]
    target_figure ${name}_${check}_inside_slices_wns_ps $worst 0 [expr {$worst >= 0}]
  }
}

# Paths across a slice pin, worst first. Most of them start or end at a top port, so the paths between
# registers of different levels are listed apart.
set boundary [get_pins -quiet [lmap slice $slices {string cat $slice /*}]]
if {[llength $boundary] == 0} {
  target_abort "no slice pins found"
}
set registers [all_registers -clock_pins]
set register_inputs [all_registers -data_pins]
set out [open $paths_file w]
foreach {check side} $checks {
  set crossing [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set between [find_timing_paths -from $registers -through $boundary -to $register_inputs -path_delay $side \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $crossing] == 0 || [llength $between] == 0} {
    target_abort "no $check paths cross a slice boundary"
  }
  set crossing [lrange [lsort -command by_slack $crossing] 0 9]
  set between [lrange [lsort -command by_slack $between] 0 9]
  foreach {title list} [list "$check, across a slice pin" $crossing "$check, register to register across a slice pin" $between] {
    puts $out "$title"
    puts $out "slack_ps from to startpoint endpoint"
    foreach path_end $list {
      set start [get_full_name [get_property $path_end startpoint]]
      set end [get_full_name [get_property $path_end endpoint]]
      puts $out [format "%.1f %s %s %s %s" [get_property $path_end slack] [owner $start] [owner $end] $start $end]
    }
    puts $out ""
  }
  set worst [format %.1f [get_property [lindex $crossing 0] slack]]
  target_figure ${name}_${check}_crossing_wns_ps $worst 0 [expr {$worst >= 0}]
  set worst [format %.1f [get_property [lindex $between 0] slack]]
  target_figure ${name}_${check}_crossing_registers_wns_ps $worst 0 [expr {$worst >= 0}]
}
close $out
puts "paths: $paths_file"

target_report_close
