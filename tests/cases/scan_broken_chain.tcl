# cuts chain 3 in the middle: the flop there reads its own output, as before stitching
set table [open $chain_table]
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "3"} {
    set flops [lrange $fields 6 end]
  }
}
close $table
set inst [[ord::get_db_block] findInst [lindex $flops [expr {[llength $flops] / 2}]]]
set scan_pin [$inst findITerm SI]
$scan_pin disconnect
$scan_pin connect [[$inst findITerm QN] getNet]
puts "case: [$inst getName] cut from chain 3"
