# takes the wires off one routed signal net and one cell off its ground net
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
    odb::dbWire_destroy [$net getWire]
    puts "case: wires of [$net getName] removed"
    break
  }
}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm VSS]
  if {$iterm ne "NULL" && ![[$inst getMaster] isBlock]} {
    $iterm disconnect
    puts "case: [$inst getName]/VSS disconnected"
    break
  }
}
