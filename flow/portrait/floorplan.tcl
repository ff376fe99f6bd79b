# Floorplan of the portrait derivative: the scan swap, the outline drawn anew, the SRAMs in
# their slots, halos and the capture regions of the read data registers.
source $::env(DESIGN_DIR)/scan_swap.tcl
source $::env(DESIGN_DIR)/portrait/outline.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(SRAM_HALO_UM) * $dbu)}]

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SRAM_MASTER) } {
    regexp {^([^/.]+)} [$inst getName] -> wrapper
    dict set srams $wrapper $inst
  }
}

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

# HALOS
foreach wrapper [dict keys $srams] {
  set inst [dict get $srams $wrapper]
  set box [$inst getBBox]
  odb::dbBox_create $inst $halo $halo $halo $halo
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# PIN EDGE OF AN SRAM
# In R0 its pins lie on the south edge; MX turns them north, R90 east and R270 west.
proc sram_pin_edge { inst } {
  switch [$inst getOrient] {
    R0 { return south }
    MX { return north }
    R90 { return east }
    R270 { return west }
    default { error "SRAM [$inst getName] in orientation [$inst getOrient], which the floorplan does not use" }
  }
}

# DOUT CAPTURE REGIONS
# The read data registers of each wrapper go in a band just beyond the halo on the pin
# edge, since the SRAM's clock-to-output leaves under 1 ns for the wire to them.
set band [expr {round($::env(SRAM_CAPTURE_BAND_UM) * $dbu)}]
set groups {}
foreach wrapper [dict keys $srams] {
  set inst [dict get $srams $wrapper]
  set box [$inst getBBox]
  switch [sram_pin_edge $inst] {
    north { set region_box [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $band}]] }
    south { set region_box [list [$box xMin] [expr {[$box yMin] - $halo - $band}] [$box xMax] [expr {[$box yMin] - $halo}]] }
    east { set region_box [list [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $halo + $band}] [$box yMax]] }
    west { set region_box [list [expr {[$box xMin] - $halo - $band}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]] }
  }
  set region [odb::dbRegion_create $block ${wrapper}_capture]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$region_box
  dict set groups $wrapper [odb::dbGroup_create $region ${wrapper}_capture]
}
foreach cell [$block getInsts] {
  if { [regexp {^([^/.]+)[/.]dout} [$cell getName] -> wrapper]
       && [dict exists $groups $wrapper] && [[$cell getMaster] isSequential] } {
    [dict get $groups $wrapper] addInst $cell
  }
}
dict for {wrapper group} $groups {
  puts "Capture region ${wrapper}: [llength [$group getInsts]] registers"
}

# UTILIZATION BY THE RULE
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set core_area [expr {[$core dx] * [$core dy]}]
set blocked_area 0
foreach wrapper [dict keys $srams] {
  set box [[dict get $srams $wrapper] getBBox]
  set dx [expr {min([$box xMax] + $halo, [$core xMax]) - max([$box xMin] - $halo, [$core xMin])}]
  set dy [expr {min([$box yMax] + $halo, [$core yMax]) - max([$box yMin] - $halo, [$core yMin])}]
  incr blocked_area [expr {$dx * $dy}]
}
set free_area [expr {$core_area - $blocked_area}]
puts [format "Floorplan: core %.2f x %.2f um, free area %.0f um2, cell area %.0f um2" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {$free_area / double($dbu * $dbu)}] [expr {$cell_area / double($dbu * $dbu)}]]
puts [format "Floorplan: utilization by the rule %.2f %% (target %s %%)" \
  [expr {100.0 * $cell_area / $free_area}] $::env(TARGET_UTILIZATION)]
