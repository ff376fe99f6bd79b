# Floorplan of the portrait derivative: the scan swap, the outline drawn anew, the SRAMs in
# their slots, halos and the capture regions of the read data registers.
source $::env(DESIGN_DIR)/scan_swap.tcl
source $::env(DESIGN_DIR)/portrait/outline.tcl
source $::env(DESIGN_DIR)/floorplan_procs.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(SRAM_HALO_UM) * $dbu)}]

set srams [sram_instances $block]

# SRAM SLOTS
# The outline gives each slot's south-west corner; the 5 nm manufacturing grid rounds down.
dict for {wrapper slot} $::portrait_slot_xy {
  lassign $slot orient x y
  set inst [dict get $srams $wrapper]
  $inst setOrient $orient
  set x [expr {([$core xMin] + round($x * $dbu)) / 5 * 5}]
  set y [expr {([$core yMin] + round($y * $dbu)) / 5 * 5}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

place_sram_halos $block $srams $halo

set band [expr {round($::env(SRAM_CAPTURE_BAND_UM) * $dbu)}]
create_capture_regions $block $srams $halo $band

report_rule_utilization $block $srams $halo
