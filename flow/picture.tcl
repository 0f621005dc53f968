# Layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_64x64.lef
read_lef $platform/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)

# The image is drawn only once the viewer runs, so the commands go to gui::show.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 1000 $::env(PICTURE_FILE)
} false
