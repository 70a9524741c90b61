source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl

read_db $build/scan.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# the router's own repair settings, from the tool layer (tools/)
source $::env(REPAIR_SETTINGS)

# port buffers, so that each port that switches sees one cell
buffer_ports -buffer_cell $port_buffer

# Global placement aims at the cells' share of the free core plus a margin, and pads every cell by one site,
# so that the kit update's replacement cells and the hold buffers find room later.
set block [ord::get_db_block]
set core [$block getCoreArea]
set free_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set density [expr {min(0.92, $cell_area / $free_area + $place_density_margin)}]
set density [expr {max($density, $place_density_floor($level))}]
puts [format "placement density %.3f" $density]
set_placement_padding -global -right $place_padding
global_placement -timing_driven -density $density
source [file dirname [info script]]/scan_stitch.tcl

# electrical repair, legal placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin

# The repair may fold an output's port buffer into the logic ahead of it, which then drives the port
# itself. Each such output gets a port buffer again, with the logic's other loads left on its side.
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {[$master isBlock] || [$master isSequential] || [regexp {^(BUF|INV|TIE)} [$master getName]]} {
    continue
  }
  set name port_buffer_restored_$restored
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
  set inner [odb::dbNet_create $block ${name}_in]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  set box [[$driver getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr restored
}
puts "place: $restored port buffers restored after the setup repair"
global_connect
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place

write_db $build/place.odb
write_verilog $build/place.v
write_def $build/place.def
