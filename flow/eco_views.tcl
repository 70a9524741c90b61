source [file dirname [info script]]/settings.tcl

# the ECO's result, or with VIEW_NAME=start the signed-off database and its extraction under the updated kit
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "final"}]
set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build/final.odb"}]
set view_spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$build/final.spef"}]
read_db $view_db
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set eco_corners [list $corner]
source [file dirname [info script]]/eco_libraries.tcl

# constraints of the routed design
# As in the frozen views, the timing view is written without the ports' driving cells, which are applied
# once the view is written, for the report.
set ::clock_tree_built 1
set sdc_text [open $::env(SDC_FUNC)]
set view_sdc $build/view_$corner.sdc
set sdc_copy [open $view_sdc w]
set driving_cells {}
foreach line [split [read $sdc_text] "\n"] {
  if {[string match set_driving_cell* [string trim $line]]} {
    lappend driving_cells $line
  } else {
    puts $sdc_copy $line
  }
}
close $sdc_text
close $sdc_copy
read_sdc $view_sdc
source $kit/setRC.tcl
read_spef $view_spef

# slice views
if {$level eq "gpf_slice" && $view_name eq "final"} {
  write_timing_model -library_name gpf_slice_$corner $build/gpf_slice_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/gpf_slice.lef
  }
}

# timing with the drivers of the ports
foreach line $driving_cells {
  uplevel #0 $line
}
if {$corner eq "slow" && $view_name eq "final"} {
  write_sdc -no_timestamp $build/final_func.sdc
}
set timing $build/${view_name}_timing_$corner.txt
set report [open $timing w]
puts $report "level $level, corner $corner, $view_db under the updated kit, extracted parasitics"
puts $report [format "setup wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "hold tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $report
report_checks -path_delay max -digits 1 >> $timing
report_checks -path_delay min -digits 1 >> $timing
puts [exec head -5 $timing]
