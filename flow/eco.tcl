source [file dirname [info script]]/settings.tcl

# Two passes on the routed database, each in a session with its corner alone, which is how the views and
# sign-off time the design. The setup pass at the slow corner mends the last setup misses that the route
# stage leaves, by sizing and buffering in place. The hold pass at the fast corner follows, because the
# route stage repairs in a session with both corners loaded, where a hold check into a slice can read a few
# picoseconds better than in a session of the fast corner alone.
set pass $::env(ECO_PASS)
set tool_args [expr {[info exists ::env(ECO_TOOL_ARGS)] ? $::env(ECO_TOOL_ARGS) : ""}]
read_db $::env(ECO_START)
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set eco_setup_margin 5
set eco_hold_margin 5
set result $build/eco_$pass.odb
if {$pass eq "hold"} {
  set result $build/eco.odb
}

# timing takes an extraction only once it is read back
define_process_corner -ext_model_index 0 rules
proc read_extraction {spef} {
  extract_wires $::platform/setRC.tcl $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
read_extraction $build/eco_${pass}_start.spef

# The constraints take their reference pin from the clock arrivals when they are read, so they are read
# on the extraction, as sign-off reads them, and not on the estimates.
read_sdc $::env(SDC_FUNC)
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: %s pass, setup wns before %.1f ps, hold wns before %.1f ps" $pass $setup_before $hold_before]

write_db $result
if {$pass eq "hold"} {
  write_verilog $build/eco.v
}
if {($pass eq "setup" && $setup_before < $eco_setup_margin) || ($pass eq "hold" && $hold_before < $eco_hold_margin)} {
  global_route -start_incremental
  if {$pass eq "setup"} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}$tool_args
  } else {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $build/eco_${pass}_drc.rpt -verbose 1

  # Where the hold buffers crowd the top's north-west corner, the router can end with shorts, which no
  # extraction accepts. The database written above then stays as this pass's result, and the misses remain
  # for the route check to report.
  if {[file size $build/eco_${pass}_drc.rpt] > 0} {
    puts "eco: FAIL the $pass repair left router violations (see eco_${pass}_drc.rpt); the database before it is kept"
    exit 0
  }
  read_extraction $build/eco_${pass}_end.spef
  puts [format "eco: %s pass, setup wns after %.1f ps, hold wns after %.1f ps" $pass \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  write_db $result
  if {$pass eq "hold"} {
    write_verilog $build/eco.v
  }
}
