# makes the first stage of the top's reset synchronizer a scan flop, as a swap without the exclusion would
set block [ord::get_db_block]
set inst [$block findInst {u_sync_reset.stage1$_DFF_P_}]
set nets {}
foreach term {D CLK QN} {
  dict set nets $term [[$inst findITerm $term] getNet]
}
set location [$inst getLocation]
odb::dbInst_destroy $inst
set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] {u_sync_reset.stage1$_DFF_P_}]
$scan_inst setLocation {*}$location
$scan_inst setPlacementStatus PLACED
dict for {term net} $nets {
  [$scan_inst findITerm $term] connect $net
}
[$scan_inst findITerm SE] connect [[$block findBTerm scan_en] getNet]
[$scan_inst findITerm SI] connect [dict get $nets QN]
puts "case: [$scan_inst getName] swapped to [[$scan_inst getMaster] getName]"
