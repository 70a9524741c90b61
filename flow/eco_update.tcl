source [file dirname [info script]]/settings.tcl

# One pass a session, each with its corner alone, because the constraints place the port delays at the mean
# clock arrival of the session, and a session with both corners reads hold at FF a few picoseconds better
# than the views and sign-off do. The setup pass at SS swaps the banned cells; the hold pass at FF follows.
set start_db $::env(ECO_START)
set pass $::env(ECO_PASS)
set corner [dict get {setup slow hold fast} $pass]
set tool_args [expr {[info exists ::env(ECO_TOOL_ARGS)] ? $::env(ECO_TOOL_ARGS) : ""}]
set hold_tool_args [expr {[info exists ::env(ECO_HOLD_TOOL_ARGS)] ? $::env(ECO_HOLD_TOOL_ARGS) : ""}]
set eco_setup_margin 5
set eco_hold_margin 5
file mkdir $build

# the signed-off level under the updated kit
read_db $start_db
if {[info exists ::env(ECO_CASE)]} {
  source $::env(ECO_CASE)
}

# The top takes the updated slice's abstract. Its library has the frozen one's name, so the LEF is read
# under a name of its own, and each slice must keep its outline and pins.
proc same_layout {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
      return 0
    }
  }
  return 1
}

if {$level eq "gpf_top"} {
  set slice_lef $build/gpf_slice_updated.lef
  file copy -force $::env(SLICE_LEF) $slice_lef
  read_lef $slice_lef
  set updated_slice [[[ord::get_db] findLib gpf_slice_updated] findMaster gpf_slice]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "gpf_slice"} {
      if {![same_layout $master $updated_slice]} {
        error "eco: the updated slice's outline or pins differ from those of [$inst getName]"
      }
      $inst swapMaster $updated_slice
    }
  }
}
set eco_corners [list $corner]
source [file dirname [info script]]/eco_libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  read_sdc $::env(ECO_SDC)
}
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers

# banned cells, of which the updated Liberty should hold none
set banned_set [dict create]
set banned_loaded {}
foreach name $banned_cells {
  dict set banned_set $name 1
  if {[get_lib_cells -quiet $name] ne ""} {
    lappend banned_loaded $name
  }
}
set_dont_use [concat $dont_use $banned_loaded]

proc flow_dont_use {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc banned_class {name} {
  if {[string match *xp*_ASAP7_75t_* $name]} {
    return sub_unit_drive
  } elseif {[string match ICG* $name]} {
    return slvt_clock_gate
  } else {
    return slvt_sequential
  }
}

proc banned_census {} {
  set counts [dict create slvt_sequential 0 slvt_clock_gate 0 sub_unit_drive 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $::banned_set $name]} {
      dict incr counts [banned_class $name]
    }
  }
  return $counts
}

proc ps {value} {
  format %.1f [sta::time_sta_ui $value]
}

proc slack_figures {} {
  dict create \
    setup_wns [ps [sta::worst_slack_cmd max]] setup_tns [ps [sta::total_negative_slack_cmd max]] \
    hold_wns [ps [sta::worst_slack_cmd min]] hold_tns [ps [sta::total_negative_slack_cmd min]]
}

define_process_corner -ext_model_index 0 rules
proc read_extraction {spef} {
  extract_wires $::kit/setRC.tcl $::kit/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

read_extraction $build/${pass}_start.spef
set banned_before [banned_census]
set slack_before [slack_figures]
puts "eco: banned before $banned_before"
puts "eco: slack before $slack_before"

# start state, without fill
set block [ord::get_db_block]
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

global_route -start_incremental

# banned cells
# A same-footprint cell of another threshold voltage comes first, then the same function at drive x1 or
# more, where the narrowest cell leaves the fewest neighbours in its way. The flow's own list bars only the
# second kind, because it also names the scan flops that the design holds.
proc allowed_master {name {flow_list 1}} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [dict exists $::banned_set $name] || ($flow_list && [flow_dont_use $name])} {
    return ""
  }
  if {[get_lib_cells -quiet $name] eq ""} {
    return ""
  }
  return $master
}

proc replacement {name} {
  set old [[ord::get_db] findMaster $name]
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    foreach vt {L R} {
      set master [allowed_master ${base}_ASAP7_75t_$vt 0]
      if {$master ne "" && [$master getWidth] == [$old getWidth]} {
        return $master
      }
    }
  }
  # hold buffers come at sub-unit drive alone
  if {[regexp {^HB[0-9]+xp[0-9]+(_ASAP7_75t_[A-Z]+)$} $name -> tail]} {
    return [allowed_master BUFx2$tail]
  }
  if {[regexp {^(.*x)p[0-9]+(_ASAP7_75t_[A-Z]+)$} $name -> family tail]} {
    set best ""
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set candidate [$master getName]
        if {![regexp "^[string map {. \\.} $family](\[0-9\]\[0-9a-z\]*)(_ASAP7_75t_\[A-Z\]+)\$" $candidate -> drive vt_tail]} {
          continue
        }
        if {$vt_tail ne $tail && $vt_tail ne "_ASAP7_75t_L" && $vt_tail ne "_ASAP7_75t_R"} {
          continue
        }
        if {[allowed_master $candidate] eq ""} {
          continue
        }
        set rank [expr {([$master getWidth] != [$old getWidth]) * 2000000 + ($vt_tail ne $tail) * 1000000 + [$master getWidth]}]
        if {$best eq "" || $rank < [lindex $best 1]} {
          set best [list $master $rank]
        }
      }
    }
    if {$best ne ""} {
      return [lindex $best 0]
    }
  }
  return ""
}

set swapped 0
set swapped_cells [dict create]
set unreplaced {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $banned_set $name]} {
    continue
  }
  set master [replacement $name]
  if {$master eq ""} {
    lappend unreplaced "[$inst getName] ($name)"
    continue
  }
  $inst swapMaster $master
  dict set swapped_cells [$inst getName] 1
  incr swapped
}
puts "eco: $swapped banned instances swapped"
if {$unreplaced ne ""} {
  error "eco: no allowed replacement for [llength $unreplaced] instances: [lrange $unreplaced 0 19]"
}

# timing under the new capacitance, by sizing and buffering
# Each repair runs only where its corner misses the margin, because the repair also pads ends that meet
# it, and every cell it adds is one more change to the signed-off layout.
if {$pass eq "setup"} {
  repair_design
}
if {$pass eq "setup" && [dict get $slack_before setup_wns] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}$tool_args
}
if {$pass eq "hold" && [dict get $slack_before hold_wns] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent($level) {*}$tool_args {*}$hold_tool_args
}

# legalize only new and resized cells, with every other cell locked where it stands
set added {}
set changed {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $inst
    continue
  }
  if {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    if {![dict exists $swapped_cells $name]} {
      lappend resized $inst
    }
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $changed {
  if {[lsearch -exact $locked $inst] >= 0} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      lappend moved $inst
    }
  }
}

# wires of the changed nets only: those of new, moved or re-pinned cells, and new nets
set reroute [dict create]
foreach inst [concat $added $changed $moved] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lsearch -exact $moved $inst] < 0} {
    set old [[ord::get_db] findMaster [lindex [dict get $start_cells $name] 0]]
    if {[same_layout $old [$inst getMaster]]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]] && ![$net isSpecial]} {
    dict set reroute [$net getName] $net
  }
}
foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, [dict size $reroute] nets of changed cells"

global_route -end_incremental

# The session also drops the wires of nets whose pins it changed on the way, so the nets left without wires
# are those that the router takes on.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}
detailed_route -output_drc $build/eco_drc.rpt -verbose 1

# Rerouted long nets can break antenna rules again, so the route repeats while the check finds any.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1
}
set antenna_violations [check_antennas]
set drc_text [string trim [exec cat $build/eco_drc.rpt]]
set drc_violations [regexp -all -line {^\s*violation type} $drc_text]
if {$drc_text ne "" && $drc_violations == 0} {
  error "eco: cannot read $build/eco_drc.rpt"
}

# fill
set fill_masters {}
foreach vt $vts {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# database, layout and netlists, ahead of extraction
set name [expr {$pass eq "hold" ? "final" : $pass}]
write_db $build/$name.odb
write_def $build/$name.def
write_verilog -remove_cells $fill_masters $build/$name.v
write_verilog -include_pwr_gnd $build/${name}_pg.v

read_extraction $build/$name.spef
set banned_after [banned_census]
set slack_after [slack_figures]

# report
set report [open $build/eco_${pass}_report.txt w]
puts $report "level $level, $pass pass at corner $corner, start $start_db, kit $kit"
foreach class [dict keys $banned_before] {
  puts $report "banned $class before [dict get $banned_before $class] after [dict get $banned_after $class]"
}
puts $report "swapped $swapped"
puts $report "cells added [llength $added]"
puts $report "cells resized [llength $resized]"
puts $report "cells moved [llength $moved]"
puts $report "nets of changed cells [dict size $reroute]"
puts $report "nets rerouted $rerouted"
puts $report "antenna violations $antenna_violations"
puts $report "route violations $drc_violations"
foreach key [dict keys $slack_before] {
  puts $report [format "%s %s before %s after %s ps" $corner $key [dict get $slack_before $key] [dict get $slack_after $key]]
}
close $report
puts [exec cat $build/eco_${pass}_report.txt]
report_checks -path_delay max -digits 1 > $build/eco_${pass}_timing.txt
report_checks -path_delay min -digits 1 >> $build/eco_${pass}_timing.txt

# The layout is written before this check, so that the violations can be looked at.
if {$drc_violations > 0 || $antenna_violations > 0} {
  error "eco: $drc_violations route and $antenna_violations antenna violations are left"
}
