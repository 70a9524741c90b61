source flow/settings.tcl
source scripts/targets/report.tcl
source scripts/targets/port_registers.tcl

set limit_ps 30.0
set corner [setting CORNER slow]
set ::env(CORNER) $corner
set database [setting PORT_SKEW_DB $build/final.odb]
set spef [setting PORT_SKEW_SPEF ""]
set clocks [setting PORT_SKEW_CLOCKS propagated]
set sdc constraints/${level}_func.sdc
target_report_open [setting PORT_SKEW_REPORT build/targets/port_skew_${level}_$corner.txt]
set name ${level}_$corner

# port groups of each level: name, clock, port patterns
if {$level eq "gpf_slice"} {
  set groups {
    north clk {axi_*}
    south clk {out_*}
    west clk {cmd_* cpl_* cfg_*}
  }
} else {
  set groups {
    frontier clk {fi_* fd_*}
    offset clk {axi_off_*}
    ahb hclk {ahb_*}
  }
}

if {$clocks ni {propagated ideal}} {
  target_abort "unknown PORT_SKEW_CLOCKS $clocks"
}
foreach file [concat $database $sdc $spef] {
  if {![file readable $file]} {
    target_abort "cannot read $file"
  }
}
read_db $database
source flow/libraries.tcl
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
source $platform/setRC.tcl
if {$spef eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $spef
}
if {[info exists ::env(PORT_SKEW_CASE)]} {
  source $::env(PORT_SKEW_CASE)
}

# Ideal clocks put every arrival at 0, so a run without a tree is reported as a failure of its own.
target_figure ${name}_clocks $clocks propagated [expr {$clocks eq "propagated"}]

set block [ord::get_db_block]

# Clock arrival of a register at its launching edge, midway between early and late, in ps. It is read at
# the clock pin in the report of the worst path out of it, because the pin's own arrivals also hold data
# that passes a clock gate's enable. Only paths captured by the same clock count: a crossing's bound
# ignores clock latency and would report the launching pin at 0.
proc arrival_ps {inst_name clock} {
  set pins [get_pins -quiet -of_objects [get_cells $inst_name] -filter "is_register_clock == 1"]
  if {[llength $pins] != 1} {
    target_abort "$inst_name has [llength $pins] register clock pins"
  }
  set pin [lindex $pins 0]
  if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
    return ""
  }
  set pin_name [get_full_name $pin]
  set times {}
  foreach side {min max} {
    with_output_to_variable text {report_checks -from $pin -to [get_clocks $clock] -path_delay $side -unconstrained \
      -format full_clock -digits 3}
    if {![regexp "clocked by (\\S+)\\)" $text -> launch_clock]} {
      target_abort "no path starts at $pin_name"
    }
    if {$launch_clock ne $clock} {
      return ""
    }
    set found ""
    foreach line [split $text "\n"] {
      set words [regexp -all -inline {\S+} $line]
      if {[llength $words] >= 4 && [lindex $words 3] eq $pin_name && [lindex $words 2] in {^ v}} {
        set found [lindex $words 1]
        break
      }
    }
    if {![string is double -strict $found]} {
      target_abort "no arrival at $pin_name in its path report"
    }
    lappend times $found
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

set details [open [file rootname $::target_report(file)]_registers.txt w]
foreach {group clock patterns} $groups {
  set ports {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend ports $bterm
        break
      }
    }
  }
  if {[llength $ports] == 0} {
    target_abort "no ports match $patterns"
  }
  set registers {}
  foreach bterm $ports {
    foreach inst_name [port_registers $bterm] {
      dict set registers $inst_name 1
    }
  }
  set arrivals {}
  set other_clock 0
  foreach inst_name [lsort [dict keys $registers]] {
    set arrival [arrival_ps $inst_name $clock]
    if {$arrival eq ""} {
      incr other_clock
      continue
    }
    dict set arrivals $inst_name $arrival
  }
  set count [dict size $arrivals]
  puts "$group: [llength $ports] ports, $count registers on $clock, $other_clock on other clocks left out"
  if {$count == 0} {
    target_figure ${name}_${group}_registers 0 >0 0
    continue
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%s: mean %.1f ps, min %.1f ps, max %.1f ps" $group $mean $low $high]

  # each end of the group within the limit of its own mean
  target_figure ${name}_${group}_registers $count >0 1
  set floor [expr {$mean - $limit_ps}]
  set ceiling [expr {$mean + $limit_ps}]
  target_figure ${name}_${group}_min_ps [format %.1f $low] [format >=%.1f $floor] [expr {$low >= $floor}]
  target_figure ${name}_${group}_max_ps [format %.1f $high] [format <=%.1f $ceiling] [expr {$high <= $ceiling}]
  puts $details "$group $clock mean [format %.1f $mean] min [format %.1f $low] max [format %.1f $high] count $count"
  dict for {inst_name arrival} $arrivals {
    puts $details [format "  %.1f %s" $arrival $inst_name]
  }
}
close $details

target_report_close
