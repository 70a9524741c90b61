source [file dirname [info script]]/settings.tcl

read_db $build/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# Every flop with a scan twin becomes that twin, in place and under its own name. The reset synchronizers use
# the flop with an asynchronous reset, which has no scan twin. The clock-domain synchronizers match the
# exclusion patterns, so both stay plain flops. SE joins scan_en. Until the chains are stitched after a first
# placement, SI reads the flop's own output, which keeps the pin driven and the wire short.
set swapped 0
set kept 0
set excluded 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> kind vt]} {
    continue
  }
  if {![dict exists $scan_map $kind]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set synchronizer 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    incr excluded
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_map $kind]_ASAP7_75t_$vt"]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  if {$status ne "NONE"} {
    $scan_inst setPlacementStatus $status
  }
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set loop [dict get $nets QN]
  if {$loop eq "NULL"} {
    set loop [dict get $nets D]
  }
  [$scan_inst findITerm SI] connect $loop
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept flops without a scan twin kept, $excluded synchronizer flops left out"

global_connect

write_db $build/scan.odb
write_def $build/scan.def
