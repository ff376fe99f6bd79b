# Sourced before the floorplan, and again after the scan swap and the flow's first
# sizing, when the floorplan is drawn anew from the cells as they are.

source $::env(DESIGN_DIR)/floorplan_procs.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set sram_master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set halo $::env(SRAM_HALO_UM)
set gap $::env(SRAM_GAP_UM)
set back_to_back $::env(SRAM_BACK_TO_BACK_UM)

# CELL AREA WITH SCAN FLOPS
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP_MASTER)]
set site [$scan_master getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

set cell_areas [outline_cell_areas $block]
set cell_area 0.0
array unset strip_of
set queue {}
dict for {inst area} $cell_areas {
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  foreach strip {SOUTH NORTH} {
    foreach pattern $::env(STRIP_${strip}_UNITS) {
      if { [string match $pattern $name] } {
        set strip_of($inst) $strip
        lappend queue $inst
        break
      }
    }
  }
}

# STRIP AREAS
# Only registers keep their unit's name in the netlist, so each register's fan-in logic
# is counted with it, walking back from the named registers to other registers.
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" } {
      continue
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set source [$driver getInst]
      if { [info exists strip_of($source)] || ![dict exists $cell_areas $source]
           || [[$source getMaster] isSequential] } {
        continue
      }
      set strip_of($source) $strip_of($inst)
      lappend queue $source
    }
  }
}
set south_area 0.0
set north_area 0.0
foreach {inst strip} [array get strip_of] {
  if { $strip eq "SOUTH" } {
    set south_area [expr {$south_area + [dict get $cell_areas $inst]}]
  } else {
    set north_area [expr {$north_area + [dict get $cell_areas $inst]}]
  }
}

# CORE WIDTH
# A row of three SRAMs with two gaps, so the outer SRAMs sit flush with the west and
# east edges.
set core_width [expr {ceil((3 * $sram_width + 2 * $gap) / $site_width) * $site_width}]

# HALO AREA INSIDE THE CORE
# Rows R1 and R4 are flush with the south and north edges, and the outer SRAMs with the
# west and east edges, so those halos lie partly outside the core. R2 and R3 halos meet.
set edge_halo_area [expr {4 * 2 * $halo * ($sram_height + 2 * $halo) + 2 * 3 * $halo * ($sram_width + 2 * $halo) - 4 * $halo * $halo}]
set ring_area [expr {($sram_width + 2 * $halo) * ($sram_height + 2 * $halo) - $sram_width * $sram_height}]
set halo_area [expr {12 * $ring_area - $edge_halo_area}]
set macro_area [expr {12 * $sram_width * $sram_height}]

# CORE HEIGHT
# Standard-cell area at the target share of the core less the SRAMs and their halos.
# CORE_HEIGHT_UM, once stated in the configuration, freezes the outline.
set target [expr {$::env(TARGET_UTILIZATION) / 100.0}]
if { [env_var_exists_and_non_empty CORE_HEIGHT_UM] } {
  set core_height $::env(CORE_HEIGHT_UM)
  puts "Outline: core height $core_height um as frozen in the configuration"
} else {
  set core_height [expr {($cell_area / $target + $macro_area + $halo_area) / $core_width}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
}
set free_area [expr {$core_width * $core_height - $macro_area - $halo_area}]

# STRIP HEIGHTS
# S1 (between R1 and R2) and S2 (between R3 and R4) share the height left by the four
# rows and their inner halos in proportion to the area of the units that each holds.
set strip_total [expr {$core_height - 4 * $sram_height - 4 * $halo - $back_to_back}]
if { $south_area + $north_area > 0 } {
  set south_share [expr {$south_area / ($south_area + $north_area)}]
} else {
  set south_share 0.5
}
set south_strip [expr {round($strip_total * $south_share / $row_height) * $row_height}]
# SOUTH_STRIP_UM, once stated in the configuration, holds the SRAM rows where a release has
# them, and with them the Metal5 straps and their vias to TopMetal1.
if { [env_var_exists_and_non_empty SOUTH_STRIP_UM] } {
  puts [format "Outline: S1 %.2f um high as held in the configuration (%.2f um by the units' areas)" \
    $::env(SOUTH_STRIP_UM) $south_strip]
  set south_strip $::env(SOUTH_STRIP_UM)
}
set north_strip [expr {$strip_total - $south_strip}]

# DIE AND CORE
lassign [draw_outline $core_width $core_height $site] die_width die_height

# Row bottoms from the core's south edge, for the SRAM placement after the floorplan.
set ::sram_row_offsets [list \
  0.0 \
  [expr {$sram_height + 2 * $halo + $south_strip}] \
  [expr {2 * $sram_height + 2 * $halo + $south_strip + $back_to_back}] \
  [expr {$core_height - $sram_height}]]

puts [format "Outline: cells %.0f um2 with scan flops (S1 units %.0f, S2 units %.0f)" $cell_area $south_area $north_area]
puts [format "Outline: core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2, aspect %.3f)" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}] \
  [expr {max($die_width / $die_height, $die_height / $die_width)}]]
puts [format "Outline: free area %.0f um2, strips S1 %.2f um and S2 %.2f um high" $free_area $south_strip $north_strip]
puts [format "Outline: utilization by the rule %.2f %%" [expr {100.0 * $cell_area / $free_area}]]
