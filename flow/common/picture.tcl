set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cells, wires and grid, without fill and taps
proc layout_picture {file width} {
  gui::fit
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width $width $file
}
gui::show "layout_picture $::env(PICTURE) $::env(PICTURE_WIDTH)" false
