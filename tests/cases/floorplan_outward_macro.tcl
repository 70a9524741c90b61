# turns the first miss table of the slice in place, so that its pins face the slice edge
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set before [$inst getBBox]
    set x [$before xMin]
    set y [$before yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    set after [$inst getBBox]
    lassign [$inst getLocation] location_x location_y
    $inst setLocation [expr {$location_x + $x - [$after xMin]}] [expr {$location_y + $y - [$after yMin]}]
    $inst setPlacementStatus FIRM
    puts "case: [$inst getName] turned to [$inst getOrient]"
    break
  }
}
