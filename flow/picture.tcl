# LAYOUT PICTURE
# Cells and SRAMs only: drawn wires would hide the cells at this scale.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
save_image -resolution $::env(LAYOUT_PICTURE_RESOLUTION) \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
  $::env(LAYOUT_PICTURE)
