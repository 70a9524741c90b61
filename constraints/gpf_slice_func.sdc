set_units -time ps -capacitance fF

# core clock
set period 909
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: scan_en is held low, so the scan muxes select functional data
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 2 [get_ports out_*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram views are typical only, so their arcs get 10% instead of 5%
set srams [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# The slice's axi and out pins are wired straight through the top's 8 um strip to the top's ports. That strip
# adds a port buffer (about 20 ps at the slow corner) and 8 um of M5 or M7 (under 1 ps), so these pins carry
# the top's budgets plus 20 ps.
set strip_delay 20

# axi4 read manager
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready}]
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_input_delay {*}$core_clock -max [expr {410 + $strip_delay}] $axi_inputs
set_output_delay {*}$core_clock -min 0 $axi_outputs
set_output_delay {*}$core_clock -max [expr {410 + $strip_delay}] $axi_outputs

# output port to the processing array
set out_inputs [get_ports {out_credit out_ready}]
set out_outputs [get_ports {out_valid out_data* out_mask* out_tag* out_active}]
set_input_delay {*}$core_clock -min 0 $out_inputs
set_input_delay {*}$core_clock -max [expr {320 + $strip_delay}] $out_inputs
set_output_delay {*}$core_clock -min 0 $out_outputs
set_output_delay {*}$core_clock -max [expr {320 + $strip_delay}] $out_outputs

# Commands, deltas, configuration and the pipelined reset run between the top's transport registers in the
# west column and the slice's boundary registers. For the far slice that is about 420 um of repeated wire
# along a strip (about 190 ps) plus a clock-to-output (about 60 ps), so 55% of the period is kept outside.
set transport [expr {round(0.55 * $period)}]
set transport_inputs [get_ports {rst_n cfg_* cmd_valid cmd_tag* cmd_begin* cmd_count* cpl_ready}]
set transport_outputs [get_ports {cmd_credit cpl_valid cpl_tag* cpl_count* cpl_error}]
set_input_delay {*}$core_clock -min 0 $transport_inputs
set_input_delay {*}$core_clock -max $transport $transport_inputs
set_output_delay {*}$core_clock -min 0 $transport_outputs
set_output_delay {*}$core_clock -max $transport $transport_outputs

# Scan ports carry only capture data with scan_en low. The chain inputs come through the top from its own
# scan_in ports, so the slice leaves 60% of the period outside and times its pin to the first flop of each
# chain in the rest.
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_input_delay {*}$core_clock -max [expr {round(0.6 * $period)}] [get_ports scan_in*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
set_output_delay {*}$core_clock -max [expr {round(0.5 * $period)}] [get_ports scan_out*]

# Each chain ends in a lockup latch that opens on the falling edge, and the tester reads the chain outputs
# only in shift mode, where they are timed. In this mode nothing samples them, so they are not timed here.
set_false_path -to [get_ports scan_out*]
