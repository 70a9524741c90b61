source [file dirname [info script]]/settings.tcl

read_db $build/final.odb
source [file dirname [info script]]/libraries.tcl

# one mode's constraints on the routed design, written out whole so that they need none of the
# project's helper procedures
set mode $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
source $platform/setRC.tcl
read_spef $build/final.spef
write_sdc -no_timestamp $build/final_$mode.sdc
puts "wrote $build/final_$mode.sdc"
