# The updated kit slows the slice's AR outputs, which reach the top's ports through the strip alone, so the
# kit-update ECO repairs them to the budget that the specification derives from the routed top (Timing
# budgets), tighter than the slice's own constraints. These lines follow the functional constraints.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set_output_delay {*}$core_clock -max 566 [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready}]
