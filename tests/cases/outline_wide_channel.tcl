# moves the east slice 3.456 um further east, which widens its channel to 13.8 um
set slice [[ord::get_db_block] findInst u_slice3]
set location [$slice getLocation]
$slice setPlacementStatus PLACED
$slice setLocation [expr {[lindex $location 0] + [ord::microns_to_dbu 3.456]}] [lindex $location 1]
