source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/pending_keys.tcl

set failures 0

proc check {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc um {value} {
  ord::dbu_to_microns $value
}

read_db $build/place.odb
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set core_center_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]

# utilization: cells, taps and srams over the core, less the slices at the top
set used 0.0
set own_area $core_area
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "gpf_slice"} {
    set own_area [expr {$own_area - $area}]
  } else {
    set used [expr {$used + $area}]
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set placed_utilization [expr {100.0 * $used / $own_area}]
check_keyed [expr {$placed_utilization <= $max_utilization}] floorplan:$level:placed_utilization \
  [format "placed utilization %.1f%% at most %d%%" $placed_utilization $max_utilization]

set property [odb::dbDoubleProperty_find $block starting_utilization]
if {$property eq "NULL"} {
  check 0 "starting utilization recorded by the floorplan"
} else {
  set starting [expr {100.0 * [$property getValue]}]
  check_keyed [expr {$starting <= 100.0 * $utilization + 0.5}] floorplan:$level:starting_utilization \
    [format "starting utilization %.1f%%, planned %.0f%%" $starting [expr {100.0 * $utilization}]]
}

# outline
if {$level eq "gpf_top"} {
  set ratio [expr {$die_width / $die_height}]
  check [expr {abs($ratio - $aspect) <= 0.03 * $aspect}] [format "die %.1f x %.1f um, aspect %.3f within 3%% of %.1f" \
    $die_width $die_height $ratio $aspect]
  set slices {}
  for {set slice 0} {$slice < $slice_count} {incr slice} {
    set inst [$block findInst u_slice$slice]
    if {$inst ne "NULL"} {
      lappend slices $inst
    }
  }
  check [expr {[llength $slices] == $slice_count}] "$slice_count slices placed, found [llength $slices]"
  set previous_edge [expr {$column_width}]
  foreach slice $slices {
    set box [$slice getBBox]
    set gap [expr {[um [$box xMin]] - $previous_edge}]
    check [expr {$gap <= $channel + 1e-6 && $gap > 0}] [format "channel west of %s %.2f um, at most %.1f" [$slice getName] $gap $channel]
    set previous_edge [um [$box xMax]]
    check [expr {[$slice getOrient] eq "R0"}] "[$slice getName] in R0"
    set south [expr {[um [$box yMin]] - [um [$die yMin]]}]
    set north [expr {[um [$die yMax]] - [um [$box yMax]]}]
    check [expr {abs($south - $strip) <= 1.0 && abs($north - $strip) <= 1.0}] \
      [format "strips of %s %.2f um south and %.2f um north, planned %.1f" [$slice getName] $south $north $strip]
  }
}

# macros inside the core, on the grid, apart from each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "$name inside the core"
  check [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name on the manufacturing grid"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed"
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      incr overlaps
    }
  }
}
check [expr {$overlaps == 0}] "no macro overlaps another ($overlaps)"

# halos: no row and no standard cell within the halo of a macro
set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
set row_hits 0
set cell_hits 0
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] && [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
      incr row_hits
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax] && [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} {
      incr cell_hits
    }
  }
}
check [expr {$row_hits == 0}] "no row within the $macro_halo um halo of a macro ($row_hits)"
check [expr {$cell_hits == 0}] "no cell within the $macro_halo um halo of a macro ($cell_hits)"

# sram pins face inward, toward the middle of the core
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} {
    continue
  }
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]}]
    incr count
  }
  set box [$inst getBBox]
  set center [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pins_side [expr {$sum / $count - $center}]
  set inward [expr {$core_center_x - $center}]
  check [expr {$pins_side * $inward > 0}] "[$inst getName] ([$inst getOrient]) has its pins toward the core's middle"
}

# pin sides by interface
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc pin_layer {bterm} {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

if {$level eq "gpf_slice"} {
  set sides {axi_* north out_* south rst_n west cfg_* west cmd_* west cpl_* west scan_* west clk west}
} else {
  set sides {axi_* north out_* south fi_* west fd_* west ahb_* west scan_* west clk west hclk west rst_n west hresetn west}
}
set wrong {}
set layer_faults {}
set top_layer_level [[[[ord::get_db] getTech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      if {[pin_side $bterm] ne $side} {
        lappend wrong "$name [pin_side $bterm]"
      }
      break
    }
  }
  foreach layer [pin_layer $bterm] {
    if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $top_layer_level} {
      lappend layer_faults "$name $layer"
    }
  }
}
check [expr {[llength $wrong] == 0}] "every port on its interface's side ([llength $wrong] off: [lrange $wrong 0 4])"
check [expr {[llength $layer_faults] == 0}] "no port above [lindex [split $signal_layers -] 1] ([lrange $layer_faults 0 4])"

if {$level eq "gpf_slice"} {
  set clock_box [[$block findBTerm clk] getBBox]
  set clock_y [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
  check [expr {abs($clock_y - $die_height / 2) <= 2.0}] [format "clk at %.2f um, mid height %.2f" $clock_y [expr {$die_height / 2}]]
} else {
  # each slice's ports within that slice's span, and the offset port above the column on both layers
  set outside 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^(axi|out)_s([0-9])_} [$bterm getName] -> kind slice]} {
      continue
    }
    set box [[$block findInst u_slice$slice] getBBox]
    set pin [$bterm getBBox]
    if {[$pin xMin] < [$box xMin] || [$pin xMax] > [$box xMax]} {
      incr outside
    }
  }
  check [expr {$outside == 0}] "every slice port within its slice's span ($outside outside)"
  set offset_layers {}
  set beyond 0
  foreach bterm [$block getBTerms] {
    if {[string match axi_off_* [$bterm getName]]} {
      lappend offset_layers {*}[pin_layer $bterm]
      if {[um [[$bterm getBBox] xMax]] > $column_width + $channel} {
        incr beyond
      }
    }
  }
  check [expr {[lsort -unique $offset_layers] eq [lsort $offset_port_layers]}] "offset port on [lsort -unique $offset_layers]"
  check [expr {$beyond == 0}] "offset port above the column ($beyond beyond)"
}

# scan flops swapped, synchronizers left plain
set plain 0
set synchronizers 0
set scan 0
set unconnected 0
# follows a net back through buffers and inverters to the port that feeds it, with the inverters counted
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF[A-Za-z0-9]+)_ASAP7} $master -> kind] && [dict exists $scan_map $kind]} {
    set synchronizer 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set synchronizer 1
      }
    }
    if {$synchronizer} {
      incr synchronizers
    } else {
      incr plain
    }
  }
  if {[string match SDF* $master]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [lindex [net_source $net] 0] ne "scan_en" || [lindex [net_source $net] 1] % 2 != 0} {
      incr unconnected
    }
  }
}
check [expr {$plain == 0 && $scan > 0}] "flops with a scan twin swapped: $scan scan flops, $plain left, $synchronizers synchronizer flops kept"
check [expr {$unconnected == 0}] "every scan flop's SE fed by scan_en through buffers and inverter pairs ($unconnected not)"

# routing layers of the flow
set max_level [$block getMaxRoutingLayer]
set max_layer [[[[ord::get_db] getTech] findRoutingLayer $max_level] getName]
set expected [expr {$level eq "gpf_slice" ? "M6" : "M7"}]
check [expr {$max_layer eq $expected && [lindex [split $signal_layers -] 1] eq $expected}] \
  "signal routing up to $max_layer, $expected allowed"

puts "check_floorplan $level: $failures failed"
if {$failures > 0} {
  exit 1
}
