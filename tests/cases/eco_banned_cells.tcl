# gives the slice banned instances of every class: an SLVT scan flop and clock gate, which share their
# footprint and pins with the LVT ones, and an inverter at sub-unit drive, whose pins differ, so its nets
# are routed again here as the signed-off layout would have them
set block [ord::get_db_block]
foreach {from to} {
  SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
  ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_SL
  INVx1_ASAP7_75t_R INVxp67_ASAP7_75t_R
} {
  set master [[ord::get_db] findMaster $to]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $from} {
      $inst swapMaster $master
      if {[string match *xp* $to]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
      break
    }
  }
}
detailed_route -verbose 0
