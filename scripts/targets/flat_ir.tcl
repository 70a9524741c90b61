# Static IR drop across both levels at once: the routed top with the routed slices' cells and supply wires
# in place of the slice instances (scripts/targets/flat_ir.py writes that DEF, the instance powers and the
# feed points). The specification's limit of 3% of the supply on each rail is judged on the whole drop, from
# the bumps to every cell, which is the sum that its shares of 1% in a slice and 2% in the top add up to.
source flow/settings.tcl
source scripts/targets/report.tcl

# the router's grid analysis with given powers and feed points comes from the tool layer
source $::env(GRID_DROP_HOOK)

set limit_pct 3.0
set volts 0.7
set feed_size [setting FLAT_IR_FEED_SIZE 1.8]
set folder [setting FLAT_IR_DIR build/targets/flat_ir]
set feeds_dir [setting FLAT_IR_FEEDS $folder]
target_report_open [setting FLAT_IR_REPORT build/targets/flat_ir.txt]

foreach file [list $folder/flat.def $folder/power.tsv $feeds_dir/feeds_VDD.txt $feeds_dir/feeds_VSS.txt] {
  if {![file readable $file]} {
    target_abort "cannot read $file"
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $folder/flat.def

# Sheet resistance of each metal from the platform's wire resistance per um at the layer's minimum width,
# and each cut's from the platform's via resistance (both in kohm); M8 and M9, which the platform leaves
# out, take the extraction rules' figures that the flow's final stage sets (flow/finish.tcl).
set wire_kohm_per_um {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02
  M6 1.18619E-02 M7 1.25311E-02 M8 8.4e-3 M9 8.9e-3}
set cut_kohm {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03
  V8 6.30E-03}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
dict for {name kohm} $wire_kohm_per_um {
  set layer [$tech findLayer $name]
  set ohm_per_square [expr {1e3 * $kohm * [$layer getWidth] / double($dbu)}]
  $layer setResistance $ohm_per_square
  puts [format "%s %.3f ohm a square" $name $ohm_per_square]
}
dict for {name kohm} $cut_kohm {
  [$tech findLayer $name] setResistance [expr {1e3 * $kohm}]
}

# instance powers
set block [ord::get_db_block]
set table [open $folder/power.tsv]
gets $table header
if {$header ne "instance\twatts"} {
  target_abort "$folder/power.tsv has no instance and watts columns"
}
set powers [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
    target_abort "cannot read '$line' in $folder/power.tsv"
  }
  dict set powers [lindex $fields 0] [lindex $fields 1]
}
close $table
set total 0.0
set given 0
set macros [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
  if {![dict exists $powers $name]} {
    target_abort "$folder/power.tsv has no power for [$inst getName]"
  }
  set watts [dict get $powers $name]
  set_instance_power [$inst getName] $watts
  set total [expr {$total + $watts}]
  incr given
}
if {$given != [dict size $powers]} {
  target_abort "the flat DEF has $given instances and the power table [dict size $powers]"
}
puts [format "instances %d, power %.2f mW" $given [expr {1e3 * $total}]]

foreach net {VDD VSS} {
  set feeds {}
  set points [open $feeds_dir/feeds_$net.txt]
  while {[gets $points line] >= 0} {
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] ||
        ![string is double -strict [lindex $line 2]]} {
      target_abort "cannot read '$line' in $feeds_dir/feeds_$net.txt"
    }
    lappend feeds [lrange $line 1 2]
  }
  close $points
  if {[llength $feeds] == 0} {
    target_abort "no feed points for $net"
  }
  set nominal [expr {$net eq "VDD" ? $volts : 0.0}]
  set voltage_file $folder/$net.voltage.csv
  file delete -force $voltage_file
  analyze_drop $net $nominal $feeds $feed_size $voltage_file
  if {![file readable $voltage_file]} {
    target_abort "the analysis of $net wrote no $voltage_file"
  }

  # worst drop over every instance pin on the net, over the standard cells' pins alone, and where they lie:
  # in a slice or in the top's own cells
  set csv [open $voltage_file]
  gets $csv header
  set columns [split $header ","]
  set name_column [lsearch -exact $columns Instance]
  set voltage_column [lsearch -exact $columns Voltage]
  if {$name_column < 0 || $voltage_column < 0} {
    target_abort "$voltage_file has no Instance and Voltage columns: $header"
  }
  set worst(all) -1.0
  set worst(top) -1.0
  set worst(slice) -1.0
  set worst(cells) -1.0
  set pins 0
  while {[gets $csv line] >= 0} {
    set fields [split $line ","]
    set voltage [lindex $fields $voltage_column]
    if {![string is double -strict $voltage]} {
      target_abort "cannot read '$line' in $voltage_file"
    }
    set drop [expr {abs($nominal - $voltage)}]
    set name [lindex $fields $name_column]
    set keys [list all [expr {[regexp {^u_slice\d+/} $name] ? "slice" : "top"}]]
    if {![dict exists $macros $name]} {
      lappend keys cells
    }
    foreach key $keys {
      if {$drop > $worst($key)} {
        set worst($key) $drop
        set where($key) $name
      }
    }
    incr pins
  }
  close $csv
  if {$pins < $given} {
    target_abort "$voltage_file holds $pins pins for $given instances"
  }
  foreach {key text} {top "the top's instances" slice "the slices' instances" cells "standard cells alone"} {
    puts [format "%s: worst drop in %s %.2f mV (%.3f %%) at %s" $net $text \
      [expr {1e3 * $worst($key)}] [expr {100.0 * $worst($key) / $volts}] $where($key)]
  }
  foreach {key figure} [list all flat_ir_${net}_pct cells flat_ir_${net}_cells_pct] {
    set pct [expr {100.0 * $worst($key) / $volts}]
    target_figure $figure [format %.3f $pct] $limit_pct [expr {$pct <= $limit_pct}]
  }
}
target_report_close
