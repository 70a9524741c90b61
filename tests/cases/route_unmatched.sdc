# the slice's functional constraints with two lines that name nothing in the layout (a port
# that the slice lacks and a pin of an instance that does not exist)
source constraints/gpf_slice_func.sdc
set_false_path -from [get_ports axi_no_such_port]
set_max_delay 500 -to [get_pins u_no_such_instance/D]
# and the arcs of the register behind cpl_valid cut, which leaves that output unconstrained
set_disable_timing [get_cells -of_objects [get_pins -of_objects [get_nets cpl_valid] -filter "direction == output"]]
