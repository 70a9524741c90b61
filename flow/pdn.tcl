source [file dirname [info script]]/settings.tcl

proc add_strap {grid layer} {
  lassign $::strap($layer) width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

read_db $build/floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "gpf_slice"} {

  # rails and straps up to M6, whose straps are the slice's supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_strap core M5
  add_strap core M6
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # denser M5 over the srams, whose supply pins are M4 bars
  lassign $sram_strap(M5) width spacing pitch offset
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo]
  add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}

} else {

  # rails, and M5 and M6 straps in the top's own area; the slices block them
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_strap core M5
  add_strap core M6

  # M7 over everything, and the M8 and M9 mesh under the bumps
  add_strap core M7
  add_strap core M8
  add_strap core M9
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch(M6_M7)
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch(M8_M9)

  # the slices' M6 supply pins meet the M7 straps
  define_pdn_grid -name slices -voltage_domains CORE -macro -cells gpf_slice
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch(M6_M7)

  # srams in the west column
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_64x64} \
    -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen

write_db $build/pdn.odb
write_def $build/pdn.def
