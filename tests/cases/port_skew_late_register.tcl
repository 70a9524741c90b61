# one north-band register clocked 60 ps late: as latency with ideal clocks, on its clock net with a tree
# (a pin's clock latency would replace the propagated arrival there, not add to it)
set late_register [lindex [get_cells {u_read_port.axi_araddr*}] 0]
set late_pin [get_pins -of_objects $late_register -filter "is_register_clock == 1"]
if {!$::clock_tree_built} {
  set_clock_latency 60 $late_pin
} else {
  set clock_driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]
  set_assigned_delay -net -from $clock_driver -to $late_pin 60
}
