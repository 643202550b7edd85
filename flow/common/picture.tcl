# Picture of a layout from its DEF, cells and macros without the power grid
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
