source flow/settings.tcl
source scripts/targets/port_registers.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$build/final.spef"}]
set table $::env(CLOCK_TABLE)
set sdc constraints/${level}_func.sdc

proc abort {reason} {
  puts "clock_report: FAIL $reason"
  exit 1
}

foreach file [list $database $spef $sdc] {
  if {![file readable $file]} {
    abort "cannot read $file"
  }
}
read_db $database
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
read_spef $spef
if {[info exists ::env(CLOCK_CASE)]} {
  source $::env(CLOCK_CASE)
}

set block [ord::get_db_block]

# port bands, as the specification groups them
if {$level eq "gpf_slice"} {
  set bands {north {axi_*} south {out_*}}
} else {
  set bands {frontier {fi_* fd_*} offset {axi_off_*} ahb {ahb_*}}
}

# latency of a sink at the rising edge, midway between the early and the late arrival, in ps
proc latency_ps {pin clock} {
  set clocks [lmap item [get_property $pin clocks] {get_name $item}]
  if {$clocks ne [list $clock]} {
    return ""
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# sinks of each clock: registers, clock gates excluded, and the clock pins of macros and slices
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "gpf_slice" ? "slice" : "macro"}]
  } elseif {[register_master $master]} {
    set kind register
  } else {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    lappend sinks [list $kind [$inst getName] $pin]
  }
}

set port_registers {}
foreach {band patterns} $bands {
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        foreach name [port_registers $bterm] {
          dict set port_registers $name $band 1
        }
        break
      }
    }
  }
}

set rows {}
set failures 0

# A sink that no clock reaches, or two do, would drop out of every group, so it fails the report.
set unclocked 0
set shared 0
foreach sink $sinks {
  set count [llength [get_property [lindex $sink 2] clocks]]
  if {$count == 0} {
    incr unclocked
  } elseif {$count > 1} {
    incr shared
  }
}
puts "FIGURE clock_${level}_${corner}_unclocked_sinks $unclocked"
puts "FIGURE clock_${level}_${corner}_shared_sinks $shared"
if {$unclocked > 0 || $shared > 0} {
  puts "clock_report: FAIL $unclocked sinks are reached by no clock and $shared by more than one"
  incr failures
}
set expected [dict keys $bands]
if {$level eq "gpf_top"} {
  lappend expected u_slice0 u_slice1 u_slice2 u_slice3
}
set found {}
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set groups [dict create]
  foreach sink $sinks {
    lassign $sink kind name pin
    set latency [latency_ps $pin $clock]
    if {$latency eq ""} {
      continue
    }
    switch $kind {
      register {
        dict lappend groups registers $latency
        if {[dict exists $port_registers $name]} {
          foreach band [dict keys [dict get $port_registers $name]] {
            dict lappend groups $band $latency
          }
        }
      }
      macro {
        dict lappend groups macros $latency
      }
      slice {
        dict lappend groups $name $latency
      }
    }
  }
  if {![dict exists $groups registers]} {
    puts "clock_report: FAIL clock $clock has no register sinks"
    incr failures
    continue
  }
  foreach group [concat registers [dict keys $bands] macros [lsort [dict keys $groups u_slice*]]] {
    if {![dict exists $groups $group]} {
      continue
    }
    set values [dict get $groups $group]
    lappend found $group
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    lappend rows [list $level $corner $clock $group $count $low $mean $high [expr {$high - $low}]]
  }
}

foreach group $expected {
  if {$group ni $found} {
    puts "clock_report: FAIL no clock reaches the $group group"
    incr failures
  }
}

file delete $table
if {$failures > 0} {
  exit 1
}

set out [open $table w]
puts $out [join {level corner clock group sinks min_ps mean_ps max_ps skew_ps} "\t"]
foreach row $rows {
  lassign $row level corner clock group count low mean high skew
  puts $out [join [list $level $corner $clock $group $count [format %.1f $low] [format %.1f $mean] \
    [format %.1f $high] [format %.1f $skew]] "\t"]
  foreach figure {min mean max skew} value [list $low $mean $high $skew] {
    puts [format "FIGURE clock_%s_%s_%s_%s_%s_ps %.1f" $level $corner $clock $group $figure $value]
  }
}
close $out
puts "clock_report: wrote $table"
