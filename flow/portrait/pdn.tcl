# Grid of the portrait derivative: Metal1 rails and vertical TopMetal1 straps, which are the
# block's supply pins, as in release 2.0; TopMetal2 is left to the chip. The SRAMs' supplies
# are upright Metal4 stripes in R0 (VDD! only within 38.8 um of the pin edge, VDDARRAY!
# beyond it, VSS! over the full height).
source $::env(DESIGN_DIR)/floorplan_procs.tcl
connect_supplies

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set strap_width 4.0
set strap_spacing 4.0
# Half the kit's pitch of 75.6 um, as in release 2.0, where the rails' drop rose to 11.7 mV
# halfway between pairs at the full pitch.
set strap_pitch 37.8

set srams [dict values [sram_instances $block]]

if { $::env(PORTRAIT_ARRANGEMENT) eq "A" } {
  # A pair centred on the middle channel.
  set west_edges {}
  foreach inst $srams {
    lappend west_edges [[$inst getBBox] xMin]
  }
  set columns [lsort -integer -unique $west_edges]
  set sram_width [[[ord::get_db] findMaster $::env(SRAM_MASTER)] getWidth]
  set centre [expr {([lindex $columns 0] + $sram_width + [lindex $columns 1]) / 2.0 / $dbu}]
  set pair_start [expr {$centre - $core_x0 - $strap_width - $strap_spacing / 2}]
  set strap_offset [expr {round(100 * fmod($pair_start, $strap_pitch)) / 100.0}]
} else {
  # The turned SRAMs' VDD! stripes run across a band 38.8 um deep along the pin edge, which
  # only a TopMetal1 VDD strap can reach: the offset puts one VDD strap wholly inside every
  # such band, at least 2 um from its ends.
  set bands {}
  foreach inst $srams {
    set box [$inst getBBox]
    if { [$inst getOrient] eq "R90" } {
      set edge [expr {[$box xMax] / double($dbu) - $core_x0}]
      lappend bands [list [expr {$edge - 38.8}] $edge]
    } else {
      set edge [expr {[$box xMin] / double($dbu) - $core_x0}]
      lappend bands [list $edge [expr {$edge + 38.8}]]
    }
  }
  set bands [lsort -unique $bands]
  set strap_offset ""
  for {set step 0} {$step < round($strap_pitch * 100)} {incr step} {
    set offset [expr {$step / 100.0}]
    set fits 1
    foreach band $bands {
      lassign $band low high
      set first [expr {ceil(($low + 2.0 - $offset) / $strap_pitch) * $strap_pitch + $offset}]
      if { $first + $strap_width > $high - 2.0 } {
        set fits 0
        break
      }
    }
    if { $fits } {
      set strap_offset $offset
      break
    }
  }
  if { $strap_offset eq "" } {
    error "Grid: no TopMetal1 offset puts a VDD strap inside every SRAM's VDD! band: $bands"
  }
}
puts [format "Grid: TopMetal1 pairs every %.3f um from %.3f um" $strap_pitch $strap_offset]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

if { $::env(PORTRAIT_ARRANGEMENT) eq "A" } {
  # Metal5 pairs every 40 um over the SRAMs, power first at 10 um, put a VDD strap in the
  # VDD! band in R0 (at 10 um) and in MX (at 330 um) alike, as in release 2.0.
  define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -starts_with POWER -halo 2.0
  add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
} else {
  # Turned, the SRAM's Metal4 stripes run east to west like Metal5, so the TopMetal1 straps
  # cross them and join them through Metal5 vias. Metal5 over the SRAMs stays free for
  # signals between the strips.
  define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -orient {R90 R270} -starts_with POWER -halo 2.0
  add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
}
