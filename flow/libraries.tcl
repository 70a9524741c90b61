set lib_dir $platform/lib/NLDM

# one corner a session, the slow one unless named
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
if {$level eq "gpf_top"} {
  read_liberty $::env(SLICE_LIB_DIR)/gpf_slice_$corner.lib
}
