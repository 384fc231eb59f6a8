# Layout picture of cianjur_pf

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram7_128x64 fakeregfile_64x64} {
  read_lef $platform/$lef.lef
}
read_def $::env(IMAGE_DEF)

# Show cells, macros and the M7 and M8 straps, without the lower grid
save_image -width 720 \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} -display_option {Layers/M4 false} \
  -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  $::env(IMAGE_PNG)
