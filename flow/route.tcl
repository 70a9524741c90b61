source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl

read_db $build/grt.odb
set repair_corners {slow fast}
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build/route_drc.rpt -verbose 1
write_db $build/droute.odb

# hold and setup again on extracted wires, then the changed nets are routed once more
proc extract_corners {} {
  extract_wires $::platform/setRC.tcl $::platform/rcx_patterns.rules
  write_spef $::build/route_extracted.spef
  foreach corner $::corners {
    read_spef -corner $corner $::build/route_extracted.spef
  }
}
extract_corners
report_stage droute

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent($level)
repair_timing -setup -setup_margin $repair_setup_margin

# Repair can fold an input port's buffer into the logic behind it, while each switching port needs a
# buffer of its own; a port whose net reaches anything but buffers and inverters gets a new buffer beside its
# pin, in front of all of its loads.
set restored 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set unbuffered 0
  foreach load [$net getITerms] {
    if {![regexp {^(BUFx|INVx)} [[[$load getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered} {
    continue
  }
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_restore
  incr restored
}
puts "port buffers restored: $restored"

detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -verbose 1

extract_corners
report_stage route

write_db $build/route.odb
write_def $build/route.def
write_verilog $build/route.v
