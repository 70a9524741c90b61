set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: scan_en is tied low by the tester, so the scan muxes select functional data
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 2 [get_ports out_s*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram views are typical only, so their arcs get 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# frontier intake and done
set_input_delay {*}$core_clock -min 0 [get_ports {fi_valid fi_vertex* fi_tag* fi_last fd_ready}]
set_input_delay {*}$core_clock -max 360 [get_ports {fi_valid fi_vertex* fi_tag* fi_last fd_ready}]
set_output_delay {*}$core_clock -min 0 [get_ports {fi_ready fd_valid fd_tag* fd_error}]
set_output_delay {*}$core_clock -max 360 [get_ports {fi_ready fd_valid fd_tag* fd_error}]

# axi4 read managers, offset port and one per slice
foreach port {axi_off axi_s0 axi_s1 axi_s2 axi_s3} {
  set inputs [get_ports "${port}_arready ${port}_rvalid ${port}_rdata* ${port}_rid* ${port}_rresp* ${port}_rlast"]
  set outputs [get_ports "${port}_arvalid ${port}_araddr* ${port}_arid* ${port}_arlen* ${port}_arsize* ${port}_arburst* ${port}_arcache* ${port}_arprot* ${port}_rready"]
  set_input_delay {*}$core_clock -min 0 $inputs
  set_input_delay {*}$core_clock -max 410 $inputs
  set_output_delay {*}$core_clock -min 0 $outputs
  set_output_delay {*}$core_clock -max 410 $outputs
}

# output ports to the processing array
foreach port {out_s0 out_s1 out_s2 out_s3} {
  set inputs [get_ports "${port}_credit ${port}_ready"]
  set outputs [get_ports "${port}_valid ${port}_data* ${port}_mask* ${port}_tag* ${port}_active"]
  set_input_delay {*}$core_clock -min 0 $inputs
  set_input_delay {*}$core_clock -max 320 $inputs
  set_output_delay {*}$core_clock -min 0 $outputs
  set_output_delay {*}$core_clock -max 320 $outputs
}

# ahb-lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq}]
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_input_delay {*}$fabric_clock -max 1250 $ahb_inputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs
set_output_delay {*}$fabric_clock -max 1250 $ahb_outputs

# scan ports, which carry only capture data with scan_en low; the last chain is the hclk one
set core_chains {}
for {set chain 0} {$chain < 33} {incr chain} {
  lappend core_chains $chain
}
set clk_scan_inputs [get_ports [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]
set clk_scan_outputs [get_ports [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]
# the slices keep 60% of the period outside their chain inputs, which leaves 20% here for the tester
set_input_delay {*}$core_clock -min 0 $clk_scan_inputs
set_input_delay {*}$core_clock -max 180 $clk_scan_inputs
set_output_delay {*}$core_clock -min 0 $clk_scan_outputs
set_output_delay {*}$core_clock -max 455 $clk_scan_outputs
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[33]}]
set_input_delay {*}$fabric_clock -max 1250 [get_ports {scan_in[33]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[33]}]
set_output_delay {*}$fabric_clock -max 1250 [get_ports {scan_out[33]}]

# With scan_en held at 0 no scan flop selects its SI pin, so nothing that enters on a chain input is
# captured in this mode. The inputs are held at 0 here, as sign-off holds them in its functional runs; the
# delays above stay for the shift-enable paths of the flow's constraints, which free them again.
set_case_analysis 0 [get_ports scan_in*]

# Each chain ends in a lockup latch that opens on the falling edge, and the tester reads the chain outputs
# only in shift mode, where they are timed. In this mode nothing samples them, so they are not timed here.
set_false_path -to [get_ports scan_out*]

# resets are asynchronous inputs; each is bounded to one period of its domain and goes through a synchronizer
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# the register crossing is a request/acknowledge handshake with its data held until acknowledged, so each
# direction is bounded to one core period and has no hold relation
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
