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

# the placed database unless SCAN_DB names a later one, and the stitch's chain table unless SCAN_CHAINS
# names it, as the kit-update ECO's folder holds none
set database $build/place.odb
if {[info exists ::env(SCAN_DB)]} {
  set database $::env(SCAN_DB)
}
set chain_table $build/scan_chains.tsv
if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_table $::env(SCAN_CHAINS)
}
read_db $database
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]

proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [regexp {^(BUF|INV|CKINV)} [$master getName]]}
}

# the clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
    } elseif {[regexp {^(BUF|CKINVDC)} $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# What a chain net feeds, through buffers and inverters: scan inputs of flops, lockup latches, block scan
# pins and scan output ports, each with the inversions on the way.
proc chain_loads {net inversions} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[chain_loads $output [expr {$inversions + [regexp {^(CK)?INV} [$master getName]]}]]
      }
    } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
      lappend loads [list flop $inst $inversions]
    } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
      lappend loads [list latch $inst $inversions]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend loads [list block $iterm $inversions]
    }
  }
  return $loads
}

# scan flops, synchronizers and clocks
set scan_flops {}
set synchronizers {}
set scanned_synchronizers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set synchronizer 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name] && [regexp {^(DFF|SDF)} $master]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    lappend synchronizers $name
  }
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
    set visits($name) 0
    set flop_clock($name) [clock_port [[$inst findITerm CLK] getNet]]
    if {$synchronizer} {
      lappend scanned_synchronizers $name
    }
  }
}
check [expr {[llength $scanned_synchronizers] == 0}] \
  "no synchronizer flop is a scan flop ([llength $synchronizers] synchronizer flops, [llength $scanned_synchronizers] scanned: [lrange $scanned_synchronizers 0 2])"
set unclocked [llength [lmap inst $scan_flops {if {$flop_clock([$inst getName]) ne ""} continue; set inst}]]
check [expr {$unclocked == 0}] "every scan flop traced to a clock port ($unclocked not)"

# chains, walked from each scan_in port
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  $bterm getName
}]]
set own_chains 0
set passed_chains 0
set lockup_required [expr {$level in $scan_lockup_levels}]
foreach port $chain_ports {
  regexp {\[([0-9]+)\]} $port -> chain
  set net [[$block findBTerm $port] getNet]
  set flops {}
  set clocks {}
  set blocks {}
  set last_kind port
  set end ""
  set fault ""
  set inversions 0
  set steps 0
  while {$net ne "NULL" && $end eq "" && $fault eq ""} {
    set loads [chain_loads $net 0]
    if {[llength $loads] != 1} {
      set fault "[llength $loads] chain loads after $last_kind [lindex $flops end]"
      break
    }
    lassign [lindex $loads 0] kind object step
    incr inversions $step
    switch $kind {
      flop {
        set name [$object getName]
        lappend flops $name
        incr visits($name)
        lappend clocks $flop_clock($name)
        set net [[$object findITerm QN] getNet]
      }
      latch {
        lappend clocks [clock_port [[$object findITerm CLK] getNet]]
        set net [[$object findITerm Q] getNet]
      }
      block {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        lappend blocks "[$inst getName]/$pin"
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
      port {
        set end [$object getName]
      }
    }
    if {$kind ne "port"} {
      set last_kind $kind
    }
    if {[incr steps] > 100000} {
      set fault "a loop"
    }
  }
  if {$fault eq "" && $end eq ""} {
    set fault "an undriven net after $last_kind [lindex $flops end]"
  }
  set expected_end "scan_out\[$chain\]"
  if {[llength $flops] == 0 && [llength $blocks] > 0} {
    check [expr {$fault eq "" && $end eq $expected_end && [llength $blocks] == 1 && $inversions % 2 == 0}] \
      "chain $chain passes [join $blocks] from $port to $expected_end ([expr {$fault eq "" ? $end : $fault}])"
    incr passed_chains
    continue
  }
  if {[llength $flops] == 0 && $fault ne ""} {
    continue
  }
  incr own_chains
  set length [llength $flops]
  set chain_length($chain) $length
  set chain_clock($chain) [lsort -unique $clocks]
  check [expr {$fault eq "" && $end eq $expected_end}] \
    "chain $chain runs from $port to $expected_end ([expr {$fault eq "" ? $end : $fault}]), $length flops"
  check [expr {[llength $chain_clock($chain)] == 1}] "chain $chain on one clock ($chain_clock($chain))"
  check [expr {$inversions % 2 == 0}] "chain $chain has inverter pairs only between its elements ($inversions)"
  if {$lockup_required} {
    check [expr {$last_kind eq "latch"}] "chain $chain ends in a lockup latch (last: $last_kind)"
  }
  set hits [llength [lmap name $flops {if {$name ni $synchronizers} continue; set name}]]
  check [expr {$hits == 0}] "chain $chain holds no synchronizer ($hits)"
}

# every scan flop on exactly one chain
set missing 0
set repeated 0
foreach inst $scan_flops {
  set count $visits([$inst getName])
  if {$count == 0} {
    incr missing
  } elseif {$count > 1} {
    incr repeated
  }
}
check [expr {$missing == 0 && $repeated == 0}] \
  "every one of [llength $scan_flops] scan flops on exactly one chain ($missing on none, $repeated on several)"

if {$level eq "gpf_slice"} {
  check [expr {$own_chains == $scan_chain_count($level)}] "$own_chains chains, $scan_chain_count($level) planned"
  check [expr {[lsort -unique [concat {*}[lmap chain [array names chain_clock] {set chain_clock($chain)}]]] eq "clk"}] \
    "every chain on clk"
  set lengths [lmap chain [lsort -integer [array names chain_length]] {set chain_length($chain)}]
  if {[llength $lengths] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check [expr {$spread <= 1}] "chain lengths within one flop ([join $lengths { }])"
  }
} else {
  set planned [llength [array names scan_chain_port]]
  check [expr {$own_chains == $planned}] "$own_chains own chains, $planned planned"
  foreach clock [array names scan_chain_port] {
    set chain $scan_chain_port($clock)
    check [expr {[info exists chain_clock($chain)] && $chain_clock($chain) eq $clock}] \
      "chain $chain on $clock ([expr {[info exists chain_clock($chain)] ? $chain_clock($chain) : "none"}])"
  }
  check [expr {$passed_chains == 8 * $slice_count}] "$passed_chains slice chains passed through, [expr {8 * $slice_count}] expected"
}

# chain table of the stitch against the netlist
if {[file exists $chain_table]} {
  set table [open $chain_table]
  set differ {}
  while {[gets $table line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    set fields [split $line "\t"]
    set chain [lindex $fields 0]
    if {![info exists chain_length($chain)] || $chain_length($chain) != [lindex $fields 4]} {
      lappend differ $chain
    }
  }
  close $table
  check [expr {[llength $differ] == 0}] "chain lengths equal those of scan_chains.tsv (differ: $differ)"
} else {
  check 0 "$chain_table written by the stitch"
}

# scan_en tree
proc enable_tree {net depth} {
  set worst [list 0 0 0]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
      incr loads
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lassign [enable_tree $output [expr {$depth + 1}]] fanout levels sinks
          set worst [list [expr {max([lindex $worst 0], $fanout)}] [expr {max([lindex $worst 1], $levels)}] \
            [expr {[lindex $worst 2] + $sinks}]]
        }
      } else {
        lset worst 2 [expr {[lindex $worst 2] + 1}]
      }
    }
  }
  list [expr {max([lindex $worst 0], $loads)}] [expr {max([lindex $worst 1], $depth)}] [lindex $worst 2]
}
lassign [enable_tree [[$block findBTerm scan_en] getNet] 0] fanout levels sinks
# keyed by folder and database, so that a row for the routed top leaves the placed top unlisted
set enable_key scan:[file tail $build]:[file rootname [file tail $database]]:scan_en_tree
check_keyed [expr {$fanout <= $scan_enable_fanout && $levels > 0}] $enable_key \
  "scan_en buffered: $sinks loads in $levels levels, largest fanout $fanout, at most $scan_enable_fanout"

puts "check_scan [file tail $build] [file tail $database]: [llength $scan_flops] scan flops, $own_chains own chains\
  ([join [lmap chain [lsort -integer [array names chain_length]] {string cat $chain: $chain_length($chain)}] { }]),\
  $passed_chains passed through, $failures failed"
if {$failures > 0} {
  exit 1
}
