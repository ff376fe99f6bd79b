source $::env(DESIGN_DIR)/scan_swap.tcl
source $::env(DESIGN_DIR)/outline.tcl
source $::env(DESIGN_DIR)/floorplan_procs.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(SRAM_HALO_UM) * $dbu)}]
set gap [expr {round($::env(SRAM_GAP_UM) * $dbu)}]

# SRAM ROWS
# Rows from south to north, SRAMs from west to east. The SRAM's pins all lie on its
# south edge in R0, so MX turns them north. R1 and R3 face up into S1 and S2, R2 and R4
# face down into them.
set sram_rows {
  {MX {u_buf0 u_buf1 u_acc6}}
  {R0 {u_hist0 u_hist1 u_hist2}}
  {MX {u_acc0 u_acc1 u_acc2}}
  {R0 {u_acc5 u_acc4 u_acc3}}
}

set srams [sram_instances $block]

set row_index 0
foreach row $sram_rows {
  lassign $row orient wrappers
  set y [expr {[$core yMin] + round([lindex $::sram_row_offsets $row_index] * $dbu)}]
  set column 0
  foreach wrapper $wrappers {
    set inst [dict get $srams $wrapper]
    set width [[$inst getMaster] getWidth]
    switch $column {
      0 { set x [$core xMin] }
      1 { set x [expr {[$core xMin] + $width + $gap}] }
      2 { set x [expr {[$core xMax] - $width}] }
    }
    # Manufacturing grid of 5 nm
    set x [expr {$x / 5 * 5}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr column
  }
  incr row_index
}

place_sram_halos $block $srams $halo

# ROUTING CHANNELS
# Everything that passes between S1 and S2 crosses the middle band (R2 and R3) through
# its two gaps, where Metal2 and Metal4 are the only vertical layers. Soft blockages keep
# global placement out of those gaps, so their tracks stay for the crossing nets; repair
# may still put buffers there.
set middle_low [[[dict get $srams u_hist0] getBBox] yMin]
set middle_high [[[dict get $srams u_acc0] getBBox] yMax]
foreach {west east} {u_hist0 u_hist1 u_hist1 u_hist2} {
  set blockage [odb::dbBlockage_create $block \
    [expr {[[[dict get $srams $west] getBBox] xMax] + $halo}] [expr {$middle_low - $halo}] \
    [expr {[[[dict get $srams $east] getBBox] xMin] - $halo}] [expr {$middle_high + $halo}]]
  $blockage setSoft
}

set band [expr {round($::env(SRAM_CAPTURE_BAND_UM) * $dbu)}]
create_capture_regions $block $srams $halo $band

# LINK ENDS
# The link's launch registers (S1) and arrive registers (S2) of the first slots go beside
# the west gap of the middle band, the others beside the east gap, which also carries the
# two fields of u_acc6's update slices from the east of S1. So the gaps share the crossing.
# Each region is a band just beyond the capture bands along the middle band's halo. The
# placer gives a row site to one region only, so a link region that overlapped a capture
# band left its registers and their buffers outside it (67 cells in route-9).
set link_reach [expr {round($::env(LINK_REACH_UM) * $dbu)}]
set link_depth [expr {round($::env(LINK_DEPTH_UM) * $dbu)}]
set middle_low [expr {[[[dict get $srams u_hist0] getBBox] yMin] - $halo}]
set middle_high [expr {[[[dict get $srams u_acc0] getBBox] yMax] + $halo}]
set link_groups {}
foreach {gap west east} {0 u_hist0 u_hist1 1 u_hist1 u_hist2} {
  set centre [expr {([[[dict get $srams $west] getBBox] xMax] + [[[dict get $srams $east] getBBox] xMin]) / 2}]
  foreach {end y0 y1} [list launch [expr {$middle_low - $band - $link_depth}] [expr {$middle_low - $band}] \
                            arrive [expr {$middle_high + $band}] [expr {$middle_high + $band + $link_depth}]] {
    set region [odb::dbRegion_create $block link_${end}_$gap]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$centre - $link_reach}] $y0 [expr {$centre + $link_reach}] $y1
    dict set link_groups $end$gap [odb::dbGroup_create $region link_${end}_$gap]
  }
}
foreach cell [$block getInsts] {
  set name [$cell getName]
  if { [regexp $::env(LINK_LAUNCH_REGEXP) $name -> slot] } {
    [dict get $link_groups launch[expr {$slot >= $::env(LINK_WEST_SLOTS)}]] addInst $cell
  } elseif { [regexp $::env(LINK_ARRIVE_REGEXP) $name -> bit] } {
    set slot [expr {$bit / $::env(LINK_FIELD_BITS)}]
    [dict get $link_groups arrive[expr {$slot >= $::env(LINK_WEST_SLOTS)}]] addInst $cell
  }
}
dict for {end group} $link_groups {
  puts "Link region $end: [llength [$group getInsts]] registers"
}

report_rule_utilization $block $srams $halo
