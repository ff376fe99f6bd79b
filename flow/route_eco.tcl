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
report_check_types -max_capacitance -max_slew -violators

# REPAIR ON EXTRACTED WIRES
# Loads that the extraction finds over the limits get larger drivers or buffers, and ends
# short of the hold margin get hold buffers. Cells that these push aside keep their pins
# but lose their wires, and are routed again together with the new nets.
set block [ord::get_db_block]
# Only the fill masters are removed, because remove_fillers also takes the decap cells,
# which share their LEF class.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(FILL_CELLS) } {
    odb::dbInst_destroy $inst
  }
}
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_design -cap_margin 10 -slew_margin 10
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
puts [format "Routed ECO: %d cells new, moved or resized, %d nets routed again" \
  $changed [dict size $touched]]
global_route -end_incremental

# ROUTE AND FILL AGAIN
detailed_route -output_drc $::env(LAYOUT_ECO_DRC) -droute_end_iter 64 -verbose 1
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(LAYOUT_ECO_ODB)
