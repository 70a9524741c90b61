source [file dirname [info script]]/settings.tcl

read_db $build/place.odb
source [file dirname [info script]]/libraries.tcl

# The timing view is written from the constraints without their driving cells, which would otherwise be
# counted into every arc of the view.
set sdc_text [open $::env(SDC_FUNC)]
set view_sdc $build/view_$corner.sdc
set sdc_copy [open $view_sdc w]
foreach line [split [read $sdc_text] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $sdc_copy $line
  }
}
close $sdc_text
close $sdc_copy
read_sdc $view_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name gpf_slice_$corner $build/gpf_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/gpf_slice.lef
}
