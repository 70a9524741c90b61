# the updated kit's Liberty for each corner in eco_corners, with the srams' views and, at the top, the
# updated slice's views
set kit [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
if {[llength $eco_corners] > 1} {
  define_corners {*}$eco_corners
}

foreach lib_corner $eco_corners {
  set corner_option [expr {[llength $eco_corners] > 1 ? [list -corner $lib_corner] : {}}]
  set corner_tag [dict get {slow SS fast FF typical TT} $lib_corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set files [lsort [glob -nocomplain $kit/lib/$corner_tag/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib]]
      # the update takes every cell out of the SLVT sequential file, which may then be missing
      if {$files eq "" && "$group $vt" eq "SEQ SLVT"} {
        continue
      }
      if {$files eq ""} {
        error "eco: no $group $vt Liberty in $kit/lib/$corner_tag"
      }
      read_liberty {*}$corner_option [lindex $files 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
  if {$level eq "gpf_top"} {
    read_liberty {*}$corner_option $::env(SLICE_LIB_DIR)/gpf_slice_$lib_corner.lib
  }
}

# banned cells, one name a line
set banned_file $kit/dont_use.txt
if {![file readable $banned_file]} {
  error "eco: cannot read $banned_file"
}
set banned_cells {}
foreach line [split [exec cat $banned_file] "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match #* $name]} {
    lappend banned_cells $name
  }
}
