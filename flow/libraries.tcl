set lib_dir $platform/lib/NLDM

# one corner a session, the slow one unless named; a repair step names several in repair_corners
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [expr {[info exists repair_corners] ? $repair_corners : [list $corner]}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

proc read_corner_liberty {corner file} {
  if {[llength $::corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}

foreach lib_corner $corners {
  set corner_tag [dict get {slow SS fast FF typical TT} $lib_corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_corner_liberty $lib_corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_corner_liberty $lib_corner $lib_dir/$macro.lib
  }
  if {$level eq "gpf_top"} {
    read_corner_liberty $lib_corner $::env(SLICE_LIB_DIR)/gpf_slice_$lib_corner.lib
  }
}
