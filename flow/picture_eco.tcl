# PICTURE OF A METAL CHANGE
# The area around the changed nets, with only their wires drawn over the cells. The other
# nets lose their wires in this session alone.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set handle [open $::env(LAYOUT_NETS)]
set changed [split [string trim [read $handle]] "\n"]
close $handle
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$net getName] ni $changed && ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

save_image -area $::env(LAYOUT_PICTURE_AREA) -resolution $::env(LAYOUT_PICTURE_RESOLUTION) \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(LAYOUT_PICTURE)
