source [file dirname [info script]]/settings.tcl

read_db $build/eco.odb

# fill
# Decap cells carry metal-1 shapes of their own, which wires routed before them can touch, so after routing
# only the plain fillers go in. The one-site filler closes the gaps that the placement padding leaves, and
# every flavour is offered because the placer matches each gap to the implant of its neighbours.
set fill_masters {}
foreach vt $vts {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# database, layout and netlists
# These are written ahead of extraction, which drops the router's patches from the database.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_masters $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# utilization and cells by threshold voltage
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used 0.0
set counts [dict create R 0 L 0 SL 0 tap 0 fill 0 decap 0 macro 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
  } elseif {[string match FILLER* $name]} {
    dict incr counts fill
    continue
  } elseif {[string match DECAP* $name]} {
    dict incr counts decap
    continue
  } elseif {[$master isBlock]} {
    dict incr counts macro
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  }
  set used [expr {$used + $area}]
}
set logic [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set report [open $build/final_report.txt w]
puts $report "level $level"
puts $report [format "utilization %.1f %% (cells, taps and macros over the core)" [expr {100.0 * $used / $core_area}]]
puts $report "logic cells $logic"
foreach vt {R L SL} {
  puts $report [format "%s cells %d (%.1f %%)" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max(1, $logic)}]]
}
foreach kind {macro tap fill decap} {
  puts $report "$kind cells [dict get $counts $kind]"
}
close $report
puts [exec cat $build/final_report.txt]

# parasitics
# The rules hold one model, so one file serves every corner.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 rules
extract_wires $platform/setRC.tcl $platform/rcx_patterns.rules
write_spef $build/final.spef
