# DESIGN AND EXTRACTED WIRES
define_corners slow fast
foreach lib $::env(LAYOUT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LAYOUT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_PLATFORM)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LAYOUT_SPEF)
}
set hold_margin $::env(LAYOUT_ECO_HOLD_MARGIN)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# HOLD BUFFERS
# Ends that extraction finds short of the margin get hold buffers. Cells that the buffers
# push aside keep their cells' pins but lose their wires, and are routed again together
# with the new nets.
set block [ord::get_db_block]
set worst_hold [sta::worst_slack -min]
if { $worst_hold < $hold_margin } {
  remove_fillers
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
  detailed_placement
  check_placement -verbose

  set changed 0
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if { [info exists before($name)] && $before($name) eq $now } {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "Hold ECO: %d cells new, moved or resized, %d nets routed again" \
    $changed [dict size $touched]]
  global_route -end_incremental

  # ROUTE AND FILL AGAIN
  detailed_route -output_drc $::env(LAYOUT_ECO_DRC) -droute_end_iter 64 -verbose 1
  check_antennas
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
} else {
  puts [format "Hold ECO: worst hold slack %.3f ns meets the margin, nothing to do" $worst_hold]
}
write_db $::env(LAYOUT_ECO_ODB)
