source flow/settings.tcl

read_db $::env(PLACED_DB)
source flow/libraries.tcl
source $platform/setRC.tcl

# wire estimates of the placement, as SPEF for the checks that read parasitics
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
if {![file exists $::env(PLACED_SPEF)] || [file size $::env(PLACED_SPEF)] == 0} {
  puts "placed_spef: no SPEF written to $::env(PLACED_SPEF)"
  exit 1
}
