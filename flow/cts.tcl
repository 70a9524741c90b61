source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl

read_db $build/place.odb
set repair_corners {slow fast}
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(SDC_FLOW)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire estimate is about 51 ohm/um, while the tree is routed on M5 and above.
set_wire_rc -clock -layer $clock_wire_layer

# Options that only the chosen tool's tree builder has come from the tool layer (tools/), empty otherwise.
set tree_tool_options [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_sink_cluster {*}$tree_tool_options
detailed_placement

# constraints again with propagated clocks, so the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin $repair_setup_margin
if {"cts" in $hold_repair_stages($level)} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts

write_db $build/cts.odb
write_def $build/cts.def
