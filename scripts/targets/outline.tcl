source flow/settings.tcl
source scripts/targets/report.tcl

set database [expr {[info exists ::env(OUTLINE_DB)] ? $::env(OUTLINE_DB) : "$build/final.odb"}]
target_report_open [expr {[info exists ::env(OUTLINE_REPORT)] ? $::env(OUTLINE_REPORT) : "build/targets/outline_$level.txt"}]
if {![file readable $database]} {
  target_abort "cannot read $database"
}
read_db $database
if {[info exists ::env(OUTLINE_CASE)]} {
  source $::env(OUTLINE_CASE)
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc size_text {width height} {
  format %.3fx%.3f $width $height
}

# An outline matches its frozen size to within one database unit.
proc outline_figure {name width height frozen_name} {
  set tolerance [um 1]
  if {![info exists ::$frozen_name]} {
    target_figure $name [size_text $width $height] unfrozen 0
    return
  }
  set frozen [set ::$frozen_name]
  if {[llength $frozen] != 2 || ![string is double -strict [lindex $frozen 0]] || ![string is double -strict [lindex $frozen 1]]} {
    target_abort "$frozen_name is {$frozen}, not {width height} in um"
  }
  lassign $frozen frozen_width frozen_height
  set ok [expr {abs($width - $frozen_width) <= $tolerance && abs($height - $frozen_height) <= $tolerance}]
  target_figure $name [size_text $width $height] [size_text $frozen_width $frozen_height] $ok
}

# the core stands the flow's margin inside the die on every side
proc core_figure {name} {
  set die [$::block getDieArea]
  set core [$::block getCoreArea]
  set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
  set ok 1
  foreach margin $margins {
    if {abs([um $margin] - $::core_margin) > [um 1]} {
      set ok 0
    }
  }
  set expected [size_text [expr {[um [$die dx]] - 2 * $::core_margin}] [expr {[um [$die dy]] - 2 * $::core_margin}]]
  target_figure $name [size_text [um [$core dx]] [um [$core dy]]] $expected $ok
}

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  target_abort "$database holds no block $level"
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
puts [format "%s die %.3f x %.3f um, core %.3f x %.3f um" $level $die_width $die_height $core_width $core_height]
if {$core_area <= 0} {
  target_abort "$database has no core area"
}

# Utilization counts cells, taps and srams over the core, less the slices at the top. Fill and decap
# cells are left out.
set used 0.0
set own_area $core_area
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "gpf_slice"} {
    set own_area [expr {$own_area - $area}]
    lappend slices $inst
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set used [expr {$used + $area}]
  }
}
set final_utilization [expr {100.0 * $used / $own_area}]
target_figure ${level}_utilization_pct [format %.1f $final_utilization] $max_utilization \
  [expr {$final_utilization <= $max_utilization}]

if {$level eq "gpf_slice"} {

  outline_figure gpf_slice_outline_um $die_width $die_height frozen_slice_outline
  core_figure gpf_slice_core_um

  # starting utilization, as the floorplan computed it from the synthesized area
  set property [odb::dbDoubleProperty_find $block starting_utilization]
  if {$property eq "NULL"} {
    target_abort "$database has no starting_utilization property"
  }
  set starting [expr {100.0 * [$property getValue]}]
  set planned [expr {100.0 * $utilization}]
  target_figure gpf_slice_starting_utilization_pct [format %.1f $starting] [format %.0f+-0.5 $planned] \
    [expr {abs($starting - $planned) <= 0.5}]

} else {

  outline_figure gpf_top_outline_um $die_width $die_height frozen_die_outline
  core_figure gpf_top_core_um

  # the slice outline as the top sees it, from the slice's abstract
  if {[llength $slices] != $slice_count} {
    target_abort "expected $slice_count instances of gpf_slice, found [llength $slices]"
  }
  set slice_master [[lindex $slices 0] getMaster]
  outline_figure gpf_top_slice_outline_um [um [$slice_master getWidth]] [um [$slice_master getHeight]] frozen_slice_outline

  set ratio [expr {$die_width / $die_height}]
  target_figure gpf_top_aspect [format %.4f $ratio] [format %.1f+-1%% $aspect] \
    [expr {abs($ratio / $aspect - 1.0) <= 0.01}]

  # channels between neighbouring slices, west to east
  set boxes [lsort -real -index 0 [lmap inst $slices {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box xMax]] [$inst getName]
  }]]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes [expr {$index - 1}]] west_min west_max west_name
    lassign [lindex $boxes $index] east_min east_max east_name
    set gap [expr {$east_min - $west_max}]
    target_figure gpf_top_channel_${west_name}_${east_name}_um [format %.3f $gap] $channel \
      [expr {$gap > 0 && $gap <= $channel + 1e-6}]
  }
}

target_report_close
