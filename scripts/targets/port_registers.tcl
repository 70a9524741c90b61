proc register_master {master} {
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

proc signal_net {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}}
}

# Registers whose D or Q reaches the port through combinational cells only. The search stops at every
# register, clock gate and macro.
proc port_registers {bterm} {
  set found {}
  set seen {}
  set nets [list [$bterm getNet]]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {![signal_net $net] || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set is_input [$iterm isInputSignal]
      set is_output [$iterm isOutputSignal]
      if {($forward && !$is_input) || (!$forward && !$is_output)} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[register_master $master]} {
        dict set found [$inst getName] 1
        continue
      }
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  dict keys $found
}
