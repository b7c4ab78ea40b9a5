set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# PICTURE
# Cells and macros only: at this size the power grid and the pins hide the placement.
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  $::env(IMAGE_FILE)
