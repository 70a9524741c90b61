# gatesyn tools/synth.tcl TOP OUT_DIR SDC BLACKBOXES RTL_FILES...
lassign $argv top out sdc blackboxes
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# slow corner, rvt first: it sets the flops and the clock gates
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# macros last, since the first file sets the time unit
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, scan flops come from the swap after the floorplan, sub-unit drives are what the
# kit update bans, and so is every slvt sequential cell
set_dont_use {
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

# registers pair by name with the rtl and store its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the lane input queues and similar small arrays are flops by design
set_memory_limit 65536

foreach box $blackboxes {
  read_rtl -blackbox $box
}
# parameter overrides of the top, such as NUM_LANES=8, for sizing runs
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
  }
}
read_rtl -top $top {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc

# clock gates are instantiated in the rtl; an always-open one is still kept
set_dont_touch [get_cells -hierarchical *u_icg*]

file mkdir $out/stages
synthesize -stages $out/stages
write_netlist $out/synth.v
report_cell_usage -flat > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
