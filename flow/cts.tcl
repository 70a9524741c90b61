source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl

read_db $build/place.odb
set repair_corners {slow fast}
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(SDC_FLOW)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire estimate is about 51 ohm/um, while the tree is routed on M5 and above.
set_wire_rc -clock -layer $clock_wire_layer

# Options that only the chosen tool's tree builder has come from the tool layer (tools/), empty otherwise.
set tree_tool_options [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_sink_cluster {*}$tree_tool_options

# The gate copies that the tree builder and the repairs make join their gate's scan_en net, past the
# stitch's fanout limit. Loads past the limit, the copies first, move to a buffer of their own, named
# apart from its net, since parasitics readers take a shared name for the instance.
proc split_enable_net {net} {
  global scan_enable_buffer scan_enable_fanout
  set block [ord::get_db_block]
  set loads {}
  set copies {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      split_enable_net [[$inst findITerm Y] getNet]
    } elseif {[regexp {^ICG} $master]} {
      lappend copies $iterm
    } else {
      lappend others $iterm
    }
    lappend loads $iterm
  }
  if {[llength $loads] <= $scan_enable_fanout} {
    return 0
  }
  set excess [expr {[llength $loads] + 1 - $scan_enable_fanout}]
  set by_x {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}}
  set moved [lrange [concat [lsort -command $by_x $copies] [lsort -command $by_x $others]] 0 [expr {$excess - 1}]]
  if {[llength $moved] < $excess} {
    error "scan_en net [$net getName]: [llength $loads] loads, too few outside the tree's buffers to move"
  }
  set name [$net getName]_split
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_buffer] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  set xs [lmap iterm $moved {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $moved {lindex [$iterm getAvgXY] 2}]
  set master [$buffer getMaster]
  $buffer setLocation [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2}] \
    [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setDoNotTouch 1
  puts "scan_en net $name: [llength $moved] of [llength $loads] loads moved to a buffer"
  return 1
}
detailed_placement

# constraints again with propagated clocks, so the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin $repair_setup_margin
if {"cts" in $hold_repair_stages($level)} {
  repair_timing -hold -hold_margin $hold_margin
}
split_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
global_connect
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts

write_db $build/cts.odb
write_def $build/cts.def
