# Picture of a placed or routed level, for the README and the run records.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/fakeram_256x128.lef
read_lef $platform/fakeram7_64x256.lef
if {[info exists ::env(IMAGE_EXTRA_LEF)]} {
  foreach lef $::env(IMAGE_EXTRA_LEF) {
    read_lef $lef
  }
}
read_def $::env(IMAGE_DEF)

# VIEW
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_OUT)
