# static drop of one supply net with given instance powers and feed points, for the flat IR-drop target
# (scripts/targets/flat_ir.tcl): the router's grid analysis takes an instance's power in place of its own
# figure, and feed points as a file of "x, y, size, volts" lines in um

proc set_instance_power {instance watts} {
  set_pdnsim_inst_power -inst $instance -power $watts
}

# feeds: a list of {x y} in um; size: the side of each feed square in um
proc analyze_drop {net volts feeds size voltage_file} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set source_file [file rootname $voltage_file].sources
  set out [open $source_file w]
  foreach feed $feeds {
    puts $out [format "%.3f, %.3f, %.3f, %s" [lindex $feed 0] [lindex $feed 1] $size $volts]
  }
  close $out
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file
}
