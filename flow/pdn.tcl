# GLOBAL CONNECTIONS
source $::env(DESIGN_DIR)/floorplan_procs.tcl
connect_supplies

# CORE GRID
# Metal1 rails and vertical TopMetal1 straps, which are the block's supply pins.
# TopMetal2 is left to the chip. Metal5 straps over the standard-cell area cut the rails'
# via stacks to TopMetal1 in the gap rows (PDN-0179), so Metal5 carries straps only over
# the SRAMs. The rows in the gaps between SRAM columns reach the grid only through a
# TopMetal1 pair above them, so the TopMetal1 pitch divides the distance between the
# two gaps, and one pair is centred on each. The rails carry the rows' current to the
# nearest pair: at the kit's pitch of 75.6 um their drop rose to 11.7 mV halfway between
# two pairs in the flux unit's rows, so the pairs stand at about half that pitch.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set west_edges {}
foreach inst [dict values [sram_instances $block]] {
  lappend west_edges [[$inst getBBox] xMin]
}
set columns [lsort -integer -unique $west_edges]
set sram_width [[[ord::get_db] findMaster $::env(SRAM_MASTER)] getWidth]
set gap_centres {}
foreach west [lrange $columns 1 end] previous [lrange $columns 0 end-1] {
  lappend gap_centres [expr {($previous + $sram_width + $west) / 2.0 / $dbu}]
}
set gap_distance [expr {[lindex $gap_centres 1] - [lindex $gap_centres 0]}]
set strap_width 4.0
set strap_spacing 4.0
set strap_pitch [expr {round(100 * $gap_distance / round($gap_distance / 37.8)) / 100.0}]
set pair_start [expr {[lindex $gap_centres 0] - [$core xMin] / double($dbu) - $strap_width - $strap_spacing / 2}]
set strap_offset [expr {round(100 * fmod($pair_start, $strap_pitch)) / 100.0}]
puts [format "Grid: TopMetal1 pairs every %.3f um from %.3f um, gaps centred at %s um" \
  $strap_pitch $strap_offset $gap_centres]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM's supplies are upright Metal4 stripes: VDD! only within 38.8 um of the pin
# edge, VDDARRAY! beyond it, VSS! over the full height. Metal5 pairs every 40 um,
# power first at 10 um, put a VDD strap in that band in R0 (at 10 um) and in MX
# (at 330 um) alike, so one grid serves both orientations.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -starts_with POWER -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
