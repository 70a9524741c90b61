source [file dirname [info script]]/settings.tcl

# The route stage repairs in a session with both corners loaded, where a hold check into a slice can read
# a few picoseconds better than in a session of the fast corner alone, which is how the views and sign-off
# time it. This stage mends those last hold misses on the routed database, at the fast corner and with the
# functional constraints that sign-off applies.
read_db $build/route.odb
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set eco_hold_margin 5
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: hold wns before %.1f ps" $hold_before]

write_db $build/eco.odb
write_verilog $build/eco.v
if {$hold_before < $eco_hold_margin} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1

  # Where the hold buffers crowd the top's north-west corner, the router can end with shorts, which no
  # extraction accepts. The routed database without the repair, written above, then stays as this stage's
  # result, and the hold misses remain for the route check to report.
  if {[file size $build/eco_drc.rpt] > 0} {
    puts "eco: FAIL the hold repair left router violations (see eco_drc.rpt); the routed database without it is kept"
    exit 0
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts [format "eco: hold wns after %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

write_db $build/eco.odb
write_verilog $build/eco.v
