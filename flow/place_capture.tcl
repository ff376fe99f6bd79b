# DOUT CAPTURE REGISTERS
# The capture register of each read data bit goes beside its SRAM output pin, just
# beyond the halo on the pin edge, before repair and legalization. The region from the
# floorplan keeps it in that band during global placement, but not under its own pin.
source $::env(DESIGN_DIR)/floorplan_procs.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set halo [expr {round($::env(SRAM_HALO_UM) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set srams [sram_instances $block]

set moved 0
foreach inst [$block getInsts] {
  if { ![regexp {^([^/.]+)[/.]dout\\?\[(\d+)\\?\]} [$inst getName] -> wrapper bit]
       || ![dict exists $srams $wrapper] || ![[$inst getMaster] isSequential] } {
    continue
  }
  set sram [dict get $srams $wrapper]
  set pin_box [[$sram findITerm "A_DOUT\[$bit\]"] getBBox]
  set sram_box [$sram getBBox]
  set width [[$inst getMaster] getWidth]
  set edge [sram_pin_edge $sram]
  if { $edge eq "north" || $edge eq "south" } {
    # Alternate rows, since the pins stand closer than a flop is wide.
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
    set offset [expr {($bit % 2) * $row_height}]
    if { $edge eq "north" } {
      set y [expr {[$sram_box yMax] + $halo + $offset}]
    } else {
      set y [expr {[$sram_box yMin] - $halo - $row_height - $offset}]
    }
  } else {
    # Turned SRAMs: the row nearest the pin, in two columns.
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $row_height / 2}]
    set offset [expr {($bit % 2) * $width}]
    if { $edge eq "east" } {
      set x [expr {[$sram_box xMax] + $halo + $offset}]
    } else {
      set x [expr {[$sram_box xMin] - $halo - $width - $offset}]
    }
  }
  $inst setLocation $x $y
  incr moved
}
puts "Capture registers: $moved placed beside their SRAM output pins"
