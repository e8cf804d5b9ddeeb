set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(CLUSTER_LEF)
read_def $::env(LAYOUT_DEF)

# the whole die with cells and signal wires; fill, taps and the supply left out
proc layout_picture {file} {
  gui::fit
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/names" visible true
  save_image -width 1000 $file
}
file mkdir $results/pictures
gui::show "layout_picture $results/pictures/layout.png" false
