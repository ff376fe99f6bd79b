# Outline of the portrait derivative. Sourced before the floorplan, and again after the scan
# swap, when the floorplan is drawn anew from the cells as they are.
#
# The rule: the cells that the netlist holds at the floorplan, plain flops counted at the scan
# flop's size, over the core less the SRAMs and their halos inside it, at TARGET_UTILIZATION.
# The core is CORE_WIDTH_UM wide; its height follows from the rule, or from CORE_HEIGHT_UM
# once that freezes the outline.

source $::env(DESIGN_DIR)/floorplan_procs.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set sram_master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_long [expr {[$sram_master getWidth] / double($dbu)}]
set sram_short [expr {[$sram_master getHeight] / double($dbu)}]
set halo $::env(SRAM_HALO_UM)
set back_to_back $::env(SRAM_BACK_TO_BACK_UM)
set arrangement $::env(PORTRAIT_ARRANGEMENT)

# CELL AREA WITH SCAN FLOPS
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP_MASTER)]
set site [$scan_master getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set cell_area 0.0
dict for {inst area} [outline_cell_areas $block] {
  set cell_area [expr {$cell_area + $area}]
}

# SRAM SLOTS
set ::portrait_slots {}
set columns 0
set rows 0
foreach slot $::env(SRAM_SLOTS) {
  lassign [split $slot :] wrapper orient column row
  lappend ::portrait_slots [list $wrapper $orient $column $row]
  set columns [expr {max($columns, $column + 1)}]
  set rows [expr {max($rows, $row + 1)}]
}
if { $arrangement eq "A" } {
  set sram_x $sram_long
  set sram_y $sram_short
} else {
  set sram_x $sram_short
  set sram_y $sram_long
}

# CORE WIDTH
set core_width [expr {floor($::env(CORE_WIDTH_UM) / $site_width + 1e-6) * $site_width}]

# HALO AREA INSIDE THE CORE
# A: every SRAM is flush with the west or east edge, rows 0 and 5 with the south and north
# edges. B: columns 0 and 3 are flush with the west and east edges, row 2 with the north edge.
# Halos of SRAMs back to back, or above one another in a column, meet without overlap.
set ring_area [expr {($sram_x + 2 * $halo) * ($sram_y + 2 * $halo) - $sram_x * $sram_y}]
set side_cut [expr {$halo * ($sram_y + 2 * $halo)}]
set end_cut [expr {$halo * ($sram_x + 2 * $halo)}]
if { $arrangement eq "A" } {
  set outside [expr {$rows * $columns * $side_cut + 2 * $columns * $end_cut - 2 * $columns * $halo * $halo}]
} else {
  set outside [expr {2 * $rows * $side_cut + $columns * $end_cut - 2 * $halo * $halo}]
}
set halo_area [expr {$rows * $columns * $ring_area - $outside}]
set macro_area [expr {$rows * $columns * $sram_x * $sram_y}]

# CORE HEIGHT
set target [expr {$::env(TARGET_UTILIZATION) / 100.0}]
if { [env_var_exists_and_non_empty CORE_HEIGHT_UM] } {
  set core_height $::env(CORE_HEIGHT_UM)
  puts "Outline: core height $core_height um as frozen in the configuration"
} else {
  set core_height [expr {($cell_area / $target + $macro_area + $halo_area) / $core_width}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
}
set free_area [expr {$core_width * $core_height - $macro_area - $halo_area}]

# STRIPS AND SLOT POSITIONS (um from the core's south-west corner)
set share $::env(WINDOW_STRIP_SHARE)
set ::portrait_slot_xy {}
if { $arrangement eq "A" } {
  # Three strips of equal height; the middle channel is the width between the columns.
  set strip_total [expr {$core_height - $rows * $sram_y - $rows * $halo - 2 * $back_to_back}]
  set strip [expr {floor($strip_total / 3.0 / $row_height) * $row_height}]
  set row_y [list 0.0]
  lappend row_y [expr {$sram_y + 2 * $halo + $strip}]
  lappend row_y [expr {[lindex $row_y 1] + $sram_y + $back_to_back}]
  lappend row_y [expr {[lindex $row_y 2] + $sram_y + 2 * $halo + $strip}]
  lappend row_y [expr {[lindex $row_y 3] + $sram_y + $back_to_back}]
  lappend row_y [expr {$core_height - $sram_y}]
  set column_x [list 0.0 [expr {$core_width - $sram_x}]]
  set strips [format "S1 %.2f, S2 %.2f, S3 %.2f um high; channel %.2f um wide" $strip $strip \
    [expr {[lindex $row_y 5] - [lindex $row_y 4] - $sram_y - 2 * $halo}] [expr {$core_width - 2 * $sram_x}]]
} else {
  # Strip W takes its share of the width left by the columns and their inner halos.
  set strip_total [expr {$core_width - $columns * $sram_x - 4 * $halo - $back_to_back}]
  set west_strip [expr {round($strip_total * $share / $site_width) * $site_width}]
  set column_x [list 0.0]
  lappend column_x [expr {$sram_x + 2 * $halo + $west_strip}]
  lappend column_x [expr {[lindex $column_x 1] + $sram_x + $back_to_back}]
  lappend column_x [expr {$core_width - $sram_x}]
  set row_y [list [expr {$core_height - 3 * $sram_y - 4 * $halo}] [expr {$core_height - 2 * $sram_y - 2 * $halo}] \
    [expr {$core_height - $sram_y}]]
  set strips [format "W %.2f um and E %.2f um wide, south band %.2f um high" $west_strip \
    [expr {$strip_total - $west_strip}] [expr {[lindex $row_y 0] - $halo}]]
}
foreach slot $::portrait_slots {
  lassign $slot wrapper orient column row
  dict set ::portrait_slot_xy $wrapper [list $orient [lindex $column_x $column] [lindex $row_y $row]]
}

# DIE AND CORE
lassign [draw_outline $core_width $core_height $site] die_width die_height

puts [format "Outline: arrangement %s, cells %.0f um2 with scan flops" $arrangement $cell_area]
puts [format "Outline: core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2, aspect %.3f)" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}] \
  [expr {max($die_width / $die_height, $die_height / $die_width)}]]
puts [format "Outline: free area %.0f um2 (SRAMs %.0f, halos %.0f); %s" $free_area $macro_area $halo_area $strips]
puts [format "Outline: utilization by the rule %.2f %%" [expr {100.0 * $cell_area / $free_area}]]
