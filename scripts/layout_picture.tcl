# layout picture of the routed block, drawn by OpenROAD from the final DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(NVC_DEF)

# supply straps and fill hide the logic, so they are left out
save_image -resolution 0.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(NVC_PICTURE)
