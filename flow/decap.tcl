set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(SRAM_HALO_UM) * $dbu)}]

# STRIPS
# The logic strips are the spans between SRAM rows that are wider than the band of two
# rows placed back to back.
set sram_rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SRAM_MASTER) } {
    set box [$inst getBBox]
    dict set sram_rows [$box yMin] [$box yMax]
  }
}
set band [expr {round(($::env(SRAM_BACK_TO_BACK_UM) + 2 * $::env(SRAM_HALO_UM)) * $dbu)}]
set strips {}
set previous_top [$core yMin]
foreach bottom [lsort -integer [dict keys $sram_rows]] {
  if { $bottom - $previous_top > $band && $previous_top > [$core yMin] } {
    lappend strips [list [expr {$previous_top + $halo}] [expr {$bottom - $halo}]]
  }
  set previous_top [dict get $sram_rows $bottom]
}
# Turned SRAMs stand in columns with no rows between them, so every row piece is in a strip.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SRAM_MASTER) && [$inst getOrient] in {R90 R270} } {
    set strips [list [list [$core yMin] [$core yMax]]]
  }
}
puts "Decap: [llength $strips] strips, y [join $strips {, }]"

# TILES
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tile_width [expr {round($::env(DECAP_TILE_UM) * $dbu / $site_width) * $site_width}]
set tile_height [expr {max(1, round($::env(DECAP_TILE_UM) * $dbu / $row_height)) * $row_height}]
set ::decap_grid [list [$core xMin] [$core yMin] $tile_width $tile_height]
proc tile_of { x y } {
  lassign $::decap_grid x0 y0 width height
  return [list [expr {($x - $x0) / $width}] [expr {($y - $y0) / $height}]]
}

# HOLD RESERVE
# The routed ECO adds its hold cells beside endpoints that read close to the hold margin
# on global-route wires. Each such endpoint keeps room for about two buffers in its tile.
# The endpoints are found in a session of their own, because estimated wires in this one
# would make the router timing-driven and change every route.
set hold_file $::env(REPORTS_DIR)/5_2_decap_hold.txt
exec env DECAP_HOLD_FILE=$hold_file $::env(OPENROAD_EXE) -exit -no_init -no_splash \
  -threads $::env(NUM_CORES) $::env(DESIGN_DIR)/decap_hold.tcl >@ stdout 2>@ stderr
set near_hold {}
set endpoints 0
set handle [open $hold_file]
while { [gets $handle line] >= 0 } {
  lassign $line x y
  dict incr near_hold [tile_of $x $y]
  incr endpoints
}
close $handle
puts "Decap: $endpoints endpoints within $::env(DECAP_HOLD_SLACK_NS) ns of hold, in [dict size $near_hold] tiles"

# FREE SITES
set taken {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
set gaps {}
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set in_strip 0
  foreach strip $strips {
    if { $y >= [lindex $strip 0] && [$box yMax] <= [lindex $strip 1] } {
      set in_strip 1
    }
  }
  if { !$in_strip } {
    continue
  }
  # Only the cells on this row piece: beside turned SRAMs a row has a piece in each strip.
  set cells {}
  if { [dict exists $taken $y] } {
    foreach cell [dict get $taken $y] {
      if { [lindex $cell 1] > [$box xMin] && [lindex $cell 0] < [$box xMax] } {
        lappend cells $cell
      }
    }
    set cells [lsort -integer -index 0 $cells]
  }
  lappend cells [list [$box xMax] [$box xMax]]
  set x [$box xMin]
  foreach cell $cells {
    lassign $cell left right
    # Gaps are cut at the tile edges.
    while { $x < $left } {
      set tile [tile_of $x $y]
      set edge [expr {[$core xMin] + ([lindex $tile 0] + 1) * $tile_width}]
      set end [expr {min($left, $edge)}]
      set sites [expr {($end - $x) / $site_width}]
      if { $sites > 0 } {
        dict lappend gaps $tile [list $x $y $sites [$row getOrient]]
        dict incr free $tile $sites
      }
      set x $end
    }
    set x [expr {max($x, $right)}]
  }
}

# PLACEMENT
# Each tile keeps a share of its free sites and the hold reserve, and every gap keeps its
# part of that, so the ECO finds room along each row.
set wide [$db findMaster [lindex $::env(DECAP_CELLS) 0]]
set narrow [$db findMaster [lindex $::env(DECAP_CELLS) 1]]
set wide_sites [expr {[$wide getWidth] / $site_width}]
set narrow_sites [expr {[$narrow getWidth] / $site_width}]
set site_area [expr {$site_width * $row_height / double($dbu * $dbu)}]
set reserve_sites [expr {int(ceil($::env(DECAP_HOLD_RESERVE_UM2) / $site_area))}]

set placed [dict create [$wide getName] 0 [$narrow getName] 0]
set index 0
dict for {tile sites} $free {
  set near [expr {[dict exists $near_hold $tile] ? [dict get $near_hold $tile] : 0}]
  set kept [expr {ceil($sites * $::env(DECAP_FREE_SHARE)) + $near * $reserve_sites}]
  set fraction [expr {max(0.0, ($sites - $kept) / double($sites))}]
  foreach gap [dict get $gaps $tile] {
    lassign $gap x y length orient
    set budget [expr {int(floor($length * $fraction))}]
    set wide_count [expr {$budget / $wide_sites}]
    set narrow_count [expr {($budget - $wide_count * $wide_sites) / $narrow_sites}]
    # Trade a wide cell for two narrow ones where that fills the gap better.
    if { $narrow_count == 0 && $wide_count > 0
         && $budget - ($wide_count - 1) * $wide_sites >= 2 * $narrow_sites } {
      incr wide_count -1
      set narrow_count 2
    }
    foreach {master number} [list $wide $wide_count $narrow $narrow_count] {
      for {set i 0} {$i < $number} {incr i} {
        set inst [odb::dbInst_create $block $master DECAP_$index]
        incr index
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [$master getWidth]}]
        dict incr placed [$master getName]
      }
    }
  }
}
global_connect

# SUMMARY
set area 0.0
dict for {name number} $placed {
  set master [$db findMaster $name]
  set area [expr {$area + $number * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  puts "Decap: $number $name"
}
set free_sites 0
dict for {tile sites} $free {
  incr free_sites $sites
}
puts [format "Decap: %d cells, %.0f um2, in %d tiles with %.0f um2 free before" \
  $index $area [dict size $free] [expr {$free_sites * $site_area}]]
