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

save_image -resolution $::env(PICTURE_RESOLUTION) $image
