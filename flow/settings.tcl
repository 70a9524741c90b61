set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries
set vts {R L SL}
set macro_masters {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# floorplan
set utilization 0.62
set aspect 1.6
set column_width 45.0
set channel 12.0
set strip 12.0
set core_margin 0.54
set macro_halo 2.0
set tap_distance 25
set slice_count 4
set slice_grid_x 1.728
set slice_grid_y 2.16

# Outlines frozen with the rtl, in um. They came from the synthesized areas at the starting utilization,
# the aspect, the column, channels and strips above (the Floorplan section of the specification).
set frozen_slice_outline {114.048 313.200}
set frozen_die_outline {543.132 339.120}

# slice macro bands, measured from the core edges
set north_band 14.0
set lane_band 2.0
set lane_stack_gap 0.54
set center_gap_min 6.0
set offset_port_band 24.0
# width and height of the area kept free of cells at the corner of the column, the north strip and slice 0
set strip_corner_keepout {4.32 8.64}

# pins
set pin_layers(north) {M5}
set pin_layers(south) {M5}
set pin_layers(west) {M4}
set offset_port_layers {M5 M7}

# routing layers
if {$level eq "gpf_slice"} {
  set signal_layers M2-M6
  set clock_layers M4-M6
} else {
  set signal_layers M2-M7
  set clock_layers M4-M7
}

# pdn
set rail_width 0.018
set rail_pitch 0.54
set strap(M5) {0.12 0.072 5.4 0.300}
set strap(M6) {0.288 0.096 5.4 0.513}
set sram_strap(M5) {0.12 0.072 2.16 1.0}
set strap(M7) {0.544 0.096 10.8 2.0}
# M8 and M9 carry the bump current across the die, so they are as dense as the rules let them be. Straps of
# 1 um and wider need 1 um between them, and below 1.805 um a single cut still meets the cut rule.
set strap(M8) {1.8 1.0 5.6 2.0}
set strap(M9) {1.8 1.0 5.6 2.0}
set cut_pitch(M6_M7) {0.078 0.078}
set cut_pitch(M8_M9) {0.114 0.114}
set sram_grid_halo 1.0

# scan
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Synthesis turns the clock-domain synchronizers at the top into plain flops, because their reset is tied off
# there. They keep their plain flops and stay out of every chain, as do the reset synchronizers.
set scan_exclude {*u_sync_*.stage1* *u_sync_*.stage2* *u_reset_sync_*.stage1* *u_reset_sync_*.stage2*}
set scan_chain_count(gpf_slice) 8
set scan_chain_port(clk) 32
set scan_chain_port(hclk) 33
set scan_lockup DLLx1_ASAP7_75t_R
set scan_lockup_levels {gpf_slice gpf_top}
set scan_row_pitch 2.16
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 20

# placement
set place_padding 1
set place_density_margin 0.08
# The top's cells cover under a fifth of the free core, so a target from the cell area spreads every unit
# evenly over the column, channels and strips. A floor on the target keeps each unit's logic together.
set place_density_floor(gpf_slice) 0.0
set place_density_floor(gpf_top) 0.60
set repair_setup_margin 0.0
# Repair of nets against the noise of their neighbours, which no sign-off limit asks for (the router's repair
# settings, tools/). At the top it cut the strips' long wires every 25 to 35 um with small buffers, about
# 1.6 ps a micrometre on the command and completion paths of the far slices (10,494 buffers in 9,807 nets at
# global route on the layout of commit a442a52), so the top runs without it. The slice keeps it, as signed off.
set noise_repair(gpf_slice) 1
set noise_repair(gpf_top) 0
set max_utilization 80
set port_buffer BUFx4_ASAP7_75t_R
set dont_use {
  DFFHQx4_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
  DFF*_ASAP7_75t_SL
  DHL*_ASAP7_75t_SL
  DLL*_ASAP7_75t_SL
  ICG*_ASAP7_75t_SL
}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_wire_layer M5
set clock_sink_cluster 24
set hold_margin 10
# At the top most hold repair is on input ports, whose budget is taken from the mean clock arrival, and
# buffers added on the estimates of the tree stage stay when later estimates need fewer. Each picosecond
# added at the fast corner costs about two and a half at the slow one, so the top repairs hold only in the
# route stage, on the routed design. The lists name the earlier stages that repair hold as well.
set hold_repair_stages(gpf_slice) {cts grt}
set hold_repair_stages(gpf_top) {}
# The top's input ports need hold buffers on nearly every bit of the AXI4 read data, more than the
# repair's default limit of a fifth of the instances.
set hold_buffer_percent(gpf_slice) 20
set hold_buffer_percent(gpf_top) 40

# extraction
# The platform's set_layer_rc -via lines leave each cut layer's resistance in the database as the number
# they give in kilohms, and extraction reads it as ohms, a thousandth of the kit's value. Before each
# extraction the cut layers are set in ohms from the same lines, as sign-off's extraction has them.
proc extract_wires {rc_script rules} {
  set file [open $rc_script]
  set cuts 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
      incr cuts
    }
  }
  close $file
  if {$cuts == 0} {
    error "extract_wires: no cut layer resistance in $rc_script"
  }
  extract_parasitics -ext_model_file $rules
}

# routing
set route_layer_adjustment 0.2
