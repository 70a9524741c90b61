source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl

read_db $build/cts.odb
set repair_corners {slow fast}
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

global_route -congestion_report_file $build/grt_congestion.rpt
estimate_parasitics -global_routing
report_stage grt_before_repair

# repair on the routed estimate, then route the moved cells again
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
if {"grt" in $hold_repair_stages($level)} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/grt_congestion.rpt

estimate_parasitics -global_routing
report_stage grt

write_db $build/grt.odb
write_def $build/grt.def
