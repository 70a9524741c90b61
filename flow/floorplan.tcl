source [file dirname [info script]]/settings.tcl

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# ports of one interface in bus order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lsort -dictionary $names
}

# spreads pins evenly over one stretch of an edge, cycling through the layers
proc place_pin_row {names side from to layers} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $side {
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
      west { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc macro_list {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# A mirrored macro has its pins in the last 0.024 um of its east edge. Where an M5 track runs over them the
# router lands a via on the pin, whose M4 enclosure then meets the ends of the macro's own supply bars, so
# the macro is moved east until its pin column falls between two M5 tracks.
proc clear_of_tracks {x width} {
  set tech [[ord::get_db] getTech]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count step
  set origin [ord::dbu_to_microns $origin]
  set step [ord::dbu_to_microns $step]
  set pin 0.024
  set edge [expr {$x + $width}]
  set phase [expr {fmod($edge - $origin, $step)}]
  set target [expr {($pin + $step) / 2}]
  if {$phase > $pin + 0.004 && $phase < $step - 0.004} {
    return $x
  }
  set shift [expr {fmod($target - $phase + $step, $step)}]
  expr {round(($x + $shift) * 1000) / 1000.0}
}

proc macro_size {master} {
  set lib_master [[ord::get_db] findMaster $master]
  list [ord::dbu_to_microns [$lib_master getWidth]] [ord::dbu_to_microns [$lib_master getHeight]]
}

# libraries and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "gpf_top"} {
  read_lef $::env(SLICE_LEF)
}
source [file dirname [info script]]/libraries.tcl
read_verilog $build/synth.v
link_design $level
read_sdc $::env(SDC_FUNC)
suppress_message PPL 70

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "synthesized area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# synthesized cell counts
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  dict incr counts cells
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match ICG* [$master getName]]} {
    dict incr counts clock_gates
  } elseif {[$master isSequential]} {
    dict incr counts flops
  }
}
set count_file [open $build/synth_counts.txt w]
dict for {kind count} $counts {
  puts $count_file "$kind $count"
}
puts $count_file [format "cell_area_um2 %.1f" $cell_area]
puts $count_file [format "macro_area_um2 %.1f" $macro_area]
close $count_file
puts "synthesized counts: $counts"

# The slices' origins sit on a grid that keeps their pins on the top's tracks and rows, so the column, the
# channels and the strips are snapped to it.
set first_x [snap_down [expr {$column_width + $channel}] $slice_grid_x]
set channel_width [snap_down $channel $slice_grid_x]
set strip_height [snap_up $strip $slice_grid_y]

if {$level eq "gpf_slice"} {

  # Slice outline: its core holds the synthesized area at the starting utilization, and four outlines, the
  # west column and the channels side by side, with a strip above and below, make a 1.6:1 die.
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set low 10.0
  set high 1000.0
  for {set step 0} {$step < 60} {incr step} {
    set width [expr {($low + $high) / 2}]
    set height [expr {$core_area / $width}]
    set outline [expr {$width + 2 * $core_margin}]
    set die_width [expr {$first_x + $slice_count * $outline + ($slice_count - 1) * $channel_width + $core_margin}]
    set die_height [expr {$height + 2 * $core_margin + 2 * $strip_height}]
    if {$die_width / $die_height > $aspect} {
      set high $width
    } else {
      set low $width
    }
  }

  # The buffer pairs and the lane columns set a least width. A slice narrower than that gets the least width
  # and the height that keeps the die at 1.6:1, at a lower utilization.
  lassign [macro_size fakeram7_64x256] ram_width ram_height
  lassign [macro_size fakeregfile_64x64] tag_width tag_height
  set least_width [expr {2 * ($tag_width + 2 * $macro_halo) + 2 * ($ram_width + $macro_halo) + $center_gap_min}]
  if {$width < $least_width} {
    set width $least_width
    set outline [expr {$width + 2 * $core_margin}]
    set die_width [expr {$first_x + $slice_count * $outline + ($slice_count - 1) * $channel_width + $core_margin}]
    set height [expr {$die_width / $aspect - 2 * $core_margin - 2 * $strip_height}]
    puts [format "slice widened to %.2f um for its macros: utilization %.1f%%" $width \
      [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
  }
  set outline_width [snap_up [expr {$width + 2 * $core_margin}] $slice_grid_x]
  set outline_height [snap_up [expr {$height + 2 * $core_margin}] $slice_grid_y]
  puts [format "slice outline from the synthesized area %.3f x %.3f um" $outline_width $outline_height]

  # the outline frozen with the rtl
  lassign $frozen_slice_outline outline_width outline_height
  puts [format "slice outline %.3f x %.3f um (frozen), starting utilization %.1f%%" $outline_width $outline_height \
    [expr {100 * ($cell_area + $macro_area) / (($outline_width - 2 * $core_margin) * ($outline_height - 2 * $core_margin))}]]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $outline_width $outline_height] \
    -core_area [list $core_margin $core_margin [expr {$outline_width - $core_margin}] [expr {$outline_height - $core_margin}]]

} else {

  # Top: the west column, then each slice behind a channel on its west side, and strips north and south.
  lassign [macro_size gpf_slice] outline_width outline_height
  set slice_pitch [expr {$outline_width + $channel_width}]
  set die_width [expr {$first_x + ($slice_count - 1) * $slice_pitch + $outline_width + $core_margin}]
  set die_height [expr {$outline_height + 2 * $strip_height}]
  puts [format "top die %.3f x %.3f um, aspect %.3f, channels %.3f um, strips %.3f um" $die_width $die_height \
    [expr {$die_width / $die_height}] $channel_width $strip_height]
  lassign $frozen_die_outline frozen_width frozen_height
  if {abs($die_width - $frozen_width) > 0.001 || abs($die_height - $frozen_height) > 0.001} {
    error [format "top die %.3f x %.3f um differs from the frozen %.3f x %.3f um" $die_width $die_height $frozen_width $frozen_height]
  }
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
}

source $platform/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set die [[ord::get_db_block] getDieArea]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]

if {$level eq "gpf_slice"} {

  # buffer pairs in the middle of the slice, pins facing each other across a centre channel
  lassign [macro_size fakeregfile_128x64] queue_width queue_height
  set lane_column [expr {$tag_width + 2 * $macro_halo}]
  set center_gap [expr {$core_ux - $core_lx - 2 * $lane_column - 2 * $ram_width - 2 * $macro_halo}]
  if {$center_gap < $center_gap_min} {
    error [format "slice too narrow: %.2f um between the buffer pairs" $center_gap]
  }
  set west_ram_x [clear_of_tracks [expr {$core_lx + $lane_column + $macro_halo}] $ram_width]
  set east_ram_x [expr {$core_ux - $lane_column - $macro_halo - $ram_width}]
  set middle [expr {($core_ly + $core_uy) / 2}]

  # edge buffer in the north band, below the axi registers
  set edge_rams [macro_list fakeram7_64x256 *edge*]
  if {[llength $edge_rams] != 2} {
    error "edge buffer: expected two fakeram7_64x256, found {$edge_rams}"
  }
  set edge_y [expr {$core_uy - $north_band - $ram_height}]
  place_macro -macro_name [lindex $edge_rams 0] -location [list $west_ram_x $edge_y] -orientation MY
  place_macro -macro_name [lindex $edge_rams 1] -location [list $east_ram_x $edge_y] -orientation R0

  # fill buffer at mid height, so that the drain bus runs half the slice each way
  set fill_rams [macro_list fakeram7_64x256 *fill*]
  if {[llength $fill_rams] != 2} {
    error "fill buffer: expected two fakeram7_64x256, found {$fill_rams}"
  }
  set fill_y [expr {$middle - $ram_height / 2}]
  place_macro -macro_name [lindex $fill_rams 0] -location [list $west_ram_x $fill_y] -orientation MY
  place_macro -macro_name [lindex $fill_rams 1] -location [list $east_ram_x $fill_y] -orientation R0

  # Each lane's miss table and queue bank stand one above the other at a side edge, pins facing inward.
  # Even lanes go west and odd lanes east; on each side half of them are above the fill buffer.
  set tags [macro_list fakeregfile_64x64 *]
  set queues [macro_list fakeregfile_128x64 *]
  if {[llength $tags] != [llength $queues]} {
    error "lanes: [llength $tags] miss tables against [llength $queues] queue banks"
  }
  set lanes [llength $tags]
  set lane_height [expr {$tag_height + $lane_stack_gap + $queue_height}]
  set lane_slot [expr {$lane_height + 2 * $macro_halo}]
  set per_half [expr {($lanes + 3) / 4}]
  set lanes_height [expr {$macro_halo + $per_half * $lane_slot - 2 * $macro_halo}]
  if {$lanes_height > $core_uy - $lane_band - $middle} {
    error [format "slice too short for %d lanes a side half: %.1f um needed, %.1f um free" \
      $per_half $lanes_height [expr {$core_uy - $lane_band - $middle}]]
  }
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set tag [lindex $tags $lane]
    set queue [lindex $queues $lane]
    set position [expr {$lane / 2}]
    if {$lane % 2 == 0} {
      set x [clear_of_tracks $core_lx $tag_width]
      set orientation MY
    } else {
      set x [expr {$core_ux - $tag_width}]
      set orientation R0
    }
    if {$position % 2 == 0} {
      set y [expr {$middle + $macro_halo + ($position / 2) * $lane_slot}]
    } else {
      set y [expr {$middle - $macro_halo - $lane_height - ($position / 2) * $lane_slot}]
    }
    place_macro -macro_name $tag -location [list $x $y] -orientation $orientation
    place_macro -macro_name $queue -location [list $x [expr {$y + $tag_height + $lane_stack_gap}]] -orientation $orientation
  }

} else {

  # slices in one row, same orientation
  for {set slice 0} {$slice < $slice_count} {incr slice} {
    place_macro -macro_name u_slice$slice -exact \
      -location [list [expr {$first_x + $slice * $slice_pitch}] $strip_height] -orientation R0
  }

  # offset buffer and completion tracker at the top of the west column, under the offset port, pins facing east
  lassign [macro_size fakeram7_64x256] ram_width ram_height
  lassign [macro_size fakeregfile_64x64] tag_width tag_height
  set offset_rams [macro_list fakeram7_64x256 *]
  set counts [macro_list fakeregfile_64x64 *]
  if {[llength $offset_rams] != 2 || [llength $counts] != 1} {
    error "top macros: found {$offset_rams} and {$counts}"
  }
  # The offset port's 524 R inputs load port registers and a skid buffer of two beats, which take a band of
  # the column under the pins, so the macros start below that band.
  set y [expr {$core_uy - $strip_height - $offset_port_band - $ram_height}]
  foreach ram $offset_rams {
    place_macro -macro_name $ram -location [list [clear_of_tracks [expr {$core_lx + $macro_halo}] $ram_width] $y] -orientation MY
    set y [expr {$y - $ram_height - 2 * $macro_halo}]
  }
  place_macro -macro_name [lindex $counts 0] \
    -location [list [clear_of_tracks [expr {$core_lx + $macro_halo}] $tag_width] [expr {$y + $ram_height - $tag_height}]] -orientation MY
}

# taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

if {$level eq "gpf_slice"} {

  # pins: memory side north, array side south, the top's transport and the clock west
  set pin_margin 2.0
  place_pin_row [ports_matching {axi_*}] north $pin_margin [expr {$die_ux - $pin_margin}] $pin_layers(north)
  place_pin_row [ports_matching {out_*}] south $pin_margin [expr {$die_ux - $pin_margin}] $pin_layers(south)
  set middle_y [expr {$die_uy / 2}]
  place_pin -pin_name clk -layer [lindex $pin_layers(west) 0] -location [list 0 $middle_y] -force_to_die_boundary
  set west_ports [ports_matching {rst_n cfg_* cmd_* cpl_* scan_*}]
  set half [expr {[llength $west_ports] / 2}]
  place_pin_row [lrange $west_ports 0 [expr {$half - 1}]] west [expr {$middle_y + 1.0}] [expr {$die_uy - $pin_margin}] $pin_layers(west)
  place_pin_row [lrange $west_ports $half end] west $pin_margin [expr {$middle_y - 1.0}] $pin_layers(west)

} else {

  # each slice's ports straight above and below its own pins, on the same layer
  for {set slice 0} {$slice < $slice_count} {incr slice} {
    set inst [[ord::get_db_block] findInst u_slice$slice]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match axi_* $pin]} {
        set port [string map [list axi_ axi_s${slice}_] $pin]
        set side north
      } elseif {[string match out_* $pin]} {
        set port [string map [list out_ out_s${slice}_] $pin]
        set side south
      } else {
        continue
      }
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [expr {$side eq "north" ? $die_uy : 0}]
      place_pin -pin_name $port -layer $pin_layers($side) -location [list $x $y] -force_to_die_boundary
    }
  }

  # offset port above the column, alternating layers to fit
  set column_edge [expr {$first_x - 0.5}]
  place_pin_row [ports_matching {axi_off_*}] north 0.5 $column_edge $offset_port_layers

  # frontier, register, clock, reset and scan ports on the column's west edge
  place_pin_row [ports_matching {clk hclk rst_n hresetn fi_* fd_* ahb_* scan_*}] west 2.0 [expr {$die_uy - 2.0}] $pin_layers(west)
}

# Cells are kept off the corner where the column meets the north strip at slice 0's north-west corner:
# every wire from the column into the strip turns there, beside the offset port's last pins, and two routed
# tops ended with all of their router violations within a micrometre of that corner.
if {$level eq "gpf_top"} {
  set corner_box [[[ord::get_db_block] findInst u_slice0] getBBox]
  set corner_x [ord::dbu_to_microns [$corner_box xMin]]
  set corner_y [ord::dbu_to_microns [$corner_box yMax]]
  lassign $strip_corner_keepout keepout_w keepout_h
  set x1 [ord::microns_to_dbu [expr {$corner_x - $keepout_w}]]
  set y1 [ord::microns_to_dbu [expr {$corner_y - $keepout_h / 2}]]
  set x2 [ord::microns_to_dbu $corner_x]
  set y2 [ord::microns_to_dbu [expr {$corner_y + $keepout_h / 2}]]
  # row by row, leaving out the taps that stand in the area
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      lappend taps [$inst getBBox]
    }
  }
  set kept 0
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $y2 || [$row_box yMax] <= $y1} {
      continue
    }
    set free [list [list $x1 $x2]]
    foreach box $taps {
      if {[$box yMin] != [$row_box yMin]} {
        continue
      }
      set cut {}
      foreach span $free {
        lassign $span a b
        if {[$box xMax] <= $a || [$box xMin] >= $b} {
          lappend cut $span
          continue
        }
        if {[$box xMin] > $a} { lappend cut [list $a [$box xMin]] }
        if {[$box xMax] < $b} { lappend cut [list [$box xMax] $b] }
      }
      set free $cut
    }
    foreach span $free {
      lassign $span a b
      odb::dbBlockage_create [ord::get_db_block] $a [$row_box yMin] $b [$row_box yMax]
      incr kept
    }
  }
  puts [format "cells kept off %.3f %.3f %.3f %.3f in %d pieces" [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
    [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2] $kept]
}

# starting utilization, kept in the database for the floorplan check
set core_box [[ord::get_db_block] getCoreArea]
set own_area [expr {[ord::dbu_to_microns [$core_box dx]] * [ord::dbu_to_microns [$core_box dy]]}]
set own_cells $cell_area
set own_macros $macro_area
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "gpf_slice"} {
    set slice_area [expr {[ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    set own_area [expr {$own_area - $slice_area}]
    set own_macros [expr {$own_macros - $slice_area}]
  }
}
set starting_utilization [expr {($own_cells + $own_macros) / $own_area}]
puts [format "starting utilization %.1f%%" [expr {100 * $starting_utilization}]]
odb::dbDoubleProperty_create [ord::get_db_block] starting_utilization $starting_utilization

write_db $build/floorplan.odb
write_def $build/floorplan.def
