# layout picture of a level's DEF, drawn by the open-source openroad (the router draws none)
set level $::env(LEVEL)
set def $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "gpf_top"} {
  read_lef $::env(SLICE_LEF)
}
read_def $def

# The routed view leaves out the supply nets and the standard cells, whose outlines would hide the wires at
# a small size.
set options {}
if {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)} {
  foreach control {
    Nets/Power Nets/Ground
    Instances/StdCells/Combinational Instances/StdCells/Sequential {Instances/StdCells/Level shifter}
    {Instances/StdCells/Buffers/Inverters/Timing opt.} Instances/StdCells/Buffers/Inverters/Netlist
    {Instances/StdCells/Clock tree/Buffer/Inverter} {Instances/StdCells/Clock tree/Clock gate}
    {Instances/Physical/Fill cell} Instances/Physical/Welltap {Instances/Physical/Tie high/low}
  } {
    lappend options -display_option [list $control false]
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $image
