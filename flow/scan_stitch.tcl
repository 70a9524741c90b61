set stitch_start [clock milliseconds]
set block [ord::get_db_block]
set db [ord::get_db]

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_ports {net} {
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ports $bterm
    }
  }
  return $ports
}

proc destroy_if_empty {net} {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# removes a tie, buffer or inverter that drives nothing, and then whatever fed only that cell
proc prune {inst} {
  if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [signal_loads $net]] > 0 || [llength [output_ports $net]] > 0} {
        return
      }
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  incr ::pruned
  foreach net $outputs {
    destroy_if_empty $net
  }
  foreach net $inputs {
    if {[llength [signal_loads $net]] == 0 && [llength [output_ports $net]] == 0} {
      set driver [signal_driver $net]
      if {$driver ne ""} {
        prune [$driver getInst]
      }
    }
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_port"]
    }
    $bterm connect $net
  }
  return $net
}

# Each chain's own ports get a port buffer beside the pin, as buffer_ports gives the other ports, so that the
# long wire between a pin and its band is the buffer's and repair can mend it.
# The buffer and its net are named without the bus brackets (scan_in[1] gives scan_in_1_buffer): an escaped
# bracket inside an instance name is written one way to SPEF and read another way against the layout.
proc plain_name {name} {
  return [string map {[ _ ] {}} $name]
}

proc port_buffer {name} {
  global block db port_buffer
  set bterm [$block findBTerm $name]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "[plain_name $name]_buffer"]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  place_at $buffer $x $y
  return $buffer
}

proc scan_input_net {name} {
  set buffer [port_buffer $name]
  set net [odb::dbNet_create [ord::get_db_block] "[plain_name $name]_buffered"]
  [$buffer findITerm A] connect [port_net $name]
  [$buffer findITerm Y] connect $net
  return $net
}

# an output port with its tie driver taken off, and the input of its new port buffer
proc scan_output_pin {name} {
  set port [port_net $name]
  set driver [signal_driver $port]
  if {$driver ne ""} {
    set inst [$driver getInst]
    $driver disconnect
    prune $inst
  }
  set buffer [port_buffer $name]
  [$buffer findITerm Y] connect $port
  return [$buffer findITerm A]
}

# the port behind a clock pin, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [signal_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# a net's source through buffers and inverters: an input port's name or the driving pin, and the inversions
proc trace_back {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [signal_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
      return [list $driver $inversions]
    }
    incr inversions [string match INV* [$master getName]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list "" $inversions]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Orders a region's flops in rows of about one pitch, alternating west to east and back over an even number
# of rows, so that the chain starts and ends at the region's west side. Rows start at the side nearest the
# chain's ports. Items are {x y name inst}.
proc serpentine {items pitch port_y} {
  set sorted [lsort -integer -index 1 [lsort -integer -index 0 [lsort -index 2 $items]]]
  set count [llength $sorted]
  set low [lindex $sorted 0 1]
  set high [lindex $sorted end 1]
  set rows [expr {max(2, 2 * round(($high - $low) / (2.0 * $pitch)))}]
  if {abs($high - $port_y) < abs($low - $port_y)} {
    set sorted [lreverse $sorted]
  }
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set first [expr {$row * $count / $rows}]
    set last [expr {($row + 1) * $count / $rows - 1}]
    set line [lsort -integer -index 0 [lsort -index 2 [lrange $sorted $first $last]]]
    if {$row % 2 == 1} {
      set line [lreverse $line]
    }
    foreach item $line {
      lappend order [lindex $item 3]
    }
  }
  return $order
}

set pruned 0
set lockup_master [$db findMaster $scan_lockup]
set pitch [ord::microns_to_dbu $scan_row_pitch]

# Each chain runs from scan_in through its flops, in shift order, to scan_out. At a slice it ends in a lockup
# latch, transparent low on the last flop's own clock, so the chain's output changes half a cycle after the
# last flop, and the first flop of the next chain or level captures it with that half cycle of hold.
proc stitch {chain flops lockup} {
  global block lockup_master
  set previous [scan_input_net "scan_in\[$chain\]"]
  foreach inst $flops {
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  set output [scan_output_pin "scan_out\[$chain\]"]
  if {!$lockup} {
    $output connect $previous
    return
  }
  set last [lindex $flops end]
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
  place_at $latch {*}[center $last]
  set net [odb::dbNet_create $block "scan_lockup_${chain}_out"]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  [$latch findITerm Q] connect $net
  $output connect $net
}

# scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      error "scan stitch: synchronizer [$inst getName] is a scan flop"
    }
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan stitch: no clock port found behind [$inst getName]"
  }
  dict lappend flops_by_clock $clock [list {*}[center $inst] [$inst getName] $inst]
}

proc port_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# chain plan: index, clock, flops in shift order
set plan {}
if {$level eq "gpf_slice"} {
  if {[dict keys $flops_by_clock] ne "clk"} {
    error "scan stitch: slice flops on clocks [dict keys $flops_by_clock], only clk expected"
  }
  set chain_count $scan_chain_count($level)
  set items [lsort -integer -index 1 [lsort -integer -index 0 [lsort -index 2 [dict get $flops_by_clock clk]]]]
  set count [llength $items]

  # horizontal bands from south to north, each given to the chain whose ports lie next in that order
  set ports {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend ports [list $chain [port_y "scan_in\[$chain\]"]]
  }
  set ports [lsort -integer -index 1 $ports]
  for {set band 0} {$band < $chain_count} {incr band} {
    lassign [lindex $ports $band] chain y
    set first [expr {$band * $count / $chain_count}]
    set last [expr {($band + 1) * $count / $chain_count - 1}]
    lappend plan [list $chain clk [serpentine [lrange $items $first $last] $pitch $y]]
  }
} else {
  foreach clock [lsort [dict keys $flops_by_clock]] {
    if {![info exists scan_chain_port($clock)]} {
      error "scan stitch: scan flops on $clock, which has no chain"
    }
    set chain $scan_chain_port($clock)
    lappend plan [list $chain $clock [serpentine [dict get $flops_by_clock $clock] $pitch [port_y "scan_in\[$chain\]"]]]
  }
}

set lockups 0
foreach entry $plan {
  lassign $entry chain clock flops
  foreach pattern $scan_exclude {
    if {[string match $pattern [[lindex $flops end] getName]]} {
      error "scan stitch: chain $chain ends on synchronizer [[lindex $flops end] getName]"
    }
  }
  set lockup [expr {$level in $scan_lockup_levels}]
  stitch $chain $flops $lockup
  incr lockups $lockup
}

# The top passes each slice chain from its own ports to the slice's pins. Where the netlist ties the output
# port instead, the slice's scan_out pin drives the port through a new port buffer.
set passed 0
if {$level eq "gpf_top"} {
  for {set slice 0} {$slice < $slice_count} {incr slice} {
    set inst [$block findInst u_slice$slice]
    for {set bit 0} {$bit < 8} {incr bit} {
      set chain [expr {8 * $slice + $bit}]
      set input_pin [$inst findITerm "scan_in\[$bit\]"]
      lassign [trace_back [$input_pin getNet]] source inversions
      if {$source ne "scan_in\[$chain\]" || $inversions % 2 != 0} {
        error "scan stitch: u_slice$slice/scan_in\[$bit\] is fed by $source with $inversions inversions, not by scan_in\[$chain\]"
      }
      set output_pin [$inst findITerm "scan_out\[$bit\]"]
      lassign [trace_back [port_net "scan_out\[$chain\]"]] source inversions
      set reached [expr {$source eq $output_pin && $inversions % 2 == 0}]
      if {!$reached} {
        set net [$output_pin getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "u_slice${slice}_scan_out_$bit"]
          $output_pin connect $net
        }
        [scan_output_pin "scan_out\[$chain\]"] connect $net
      }
      incr passed
    }
  }
}

# other constant drivers left on scan_out
set ties 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [signal_driver [$bterm getNet]]
  if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    incr ties
  }
}
if {$ties > 0} {
  error "scan stitch: $ties scan outputs still tied or undriven"
}

# scan_en tree
# The enable reaches every SE pin and clock gate test enable (about 21,000 at a slice) through a tree built by
# location. Each group of at most the fanout nearest loads gets a buffer at its centre, level by level,
# until one buffer is left, which the port drives. repair_design then mends the long wires.
proc bisect {items fanout} {
  set count [llength $items]
  if {$count <= $fanout} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lsort -index 2 $items]]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set split [expr {$fanout * (($groups + 1) / 2)}]
  concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $fanout] [bisect [lrange $sorted $split end] $fanout]
}

# The timing-driven placement may have buffered scan_en already: that tree is taken apart first, and its loads
# are sorted by the enable's polarity at each.
proc enable_loads {net inversions} {
  set loads {}
  foreach iterm [signal_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output [expr {[$master isBlock] ? "NULL" : [$inst findITerm Y]}]
    if {$output ne "NULL" && [regexp {^(BUF|INV)} [$master getName]] && [$output getNet] ne "NULL"} {
      set next [$output getNet]
      lappend ::enable_cells $inst
      lappend loads {*}[enable_loads $next [expr {$inversions + [string match INV* [$master getName]]}]]
    } else {
      lappend loads [list $iterm [expr {$inversions % 2}]]
    }
  }
  return $loads
}

proc build_tree {loads root_net prefix} {
  global block db scan_enable_buffer scan_enable_fanout
  set buffer_master [$db findMaster $scan_enable_buffer]
  set tree_level 0
  while {[llength $loads] > 1} {
    set next {}
    set index 0
    foreach group [bisect $loads $scan_enable_fanout] {
      set name "${prefix}_buffer_${tree_level}_$index"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block "${prefix}_${tree_level}_$index"]
      set x [expr {round([::tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      place_at $buffer $x $y
      [$buffer findITerm Y] connect $net
      foreach item $group {
        [lindex $item 3] connect $net
      }
      lappend next [list $x $y $name [$buffer findITerm A]]
      incr index
      incr ::enable_buffers
    }
    set loads $next
    incr tree_level
  }
  [lindex $loads 0 3] connect $root_net
  set ::enable_levels [expr {max($::enable_levels, $tree_level)}]
}

set enable_net [[$block findBTerm scan_en] getNet]
set enable_cells {}
set loads(0) {}
set loads(1) {}
foreach entry [enable_loads $enable_net 0] {
  lassign $entry iterm polarity
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [center [$iterm getInst]] x y
  }
  lappend loads($polarity) [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
}
foreach polarity {0 1} {
  foreach item $loads($polarity) {
    [lindex $item 3] disconnect
  }
}
foreach inst $enable_cells {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  destroy_if_empty $net
}
set enable_buffers 0
set enable_levels 0
if {[llength $loads(0)] > 0} {
  build_tree $loads(0) $enable_net scan_en
}
# loads of the inverted enable, if any, hang on an inverter of their own
if {[llength $loads(1)] > 0} {
  set inverter [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_R] scan_en_inverter]
  set inverted [odb::dbNet_create $block scan_en_inverted]
  place_at $inverter [lindex $loads(1) 0 0] [lindex $loads(1) 0 1]
  [$inverter findITerm A] connect $enable_net
  [$inverter findITerm Y] connect $inverted
  build_tree $loads(1) $inverted scan_en_inverted
}
set enable_count [expr {[llength $loads(0)] + [llength $loads(1)]}]

# The functional constraints hold scan_en at 0, so the flow's repairs would leave the tree's long wires alone.
# They are repaired here with the enable free, and the constant is set again for the rest of the flow. The
# timing repairs that follow removed leaf buffers and left nets of 46 loads, so the tree's buffers are marked
# dont_touch. Its nets stay free for later buffering.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
proc keep_tree {net} {
  foreach iterm [signal_loads $net] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      keep_tree [[$inst findITerm Y] getNet]
    }
  }
}
keep_tree $enable_net

global_connect

# chain table
set table [open $build/scan_chains.tsv w]
puts $table "# chain\tscan_in\tscan_out\tclock\tlength\tlockup\tflops in shift order"
foreach entry [lsort -integer -index 0 $plan] {
  lassign $entry chain clock flops
  set lockup [expr {$level in $scan_lockup_levels ? "scan_lockup_$chain" : "-"}]
  puts $table [join [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $clock [llength $flops] $lockup \
    {*}[lmap inst $flops {$inst getName}]] "\t"]
}
close $table

set lengths [lmap entry [lsort -integer -index 0 $plan] {llength [lindex $entry 2]}]
puts "scan stitch: [llength $plan] chains, lengths [join $lengths { }], [::tcl::mathop::+ {*}$lengths] flops, $lockups lockup latches"
if {$level eq "gpf_top"} {
  puts "scan stitch: $passed slice chains passed from the top's ports"
}
puts "scan stitch: scan_en to $enable_count loads ([llength $loads(1)] inverted) through $enable_buffers buffers in $enable_levels levels,\
  fanout at most $scan_enable_fanout, [llength $enable_cells] earlier buffers removed"
puts "scan stitch: $pruned tie and buffer cells removed from scan_out"
puts [format "scan stitch: %.1f s" [expr {([clock milliseconds] - $stitch_start) / 1000.0}]]
