# ==============================================================================
# layout_image.tcl            Picture of the final layout
# ==============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [lsort [glob $platform/lef/fakeram*.lef]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Supply straps hide the cells and signal wires, so the picture leaves them
# out.
set width 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
