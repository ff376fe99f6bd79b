# DOUT CAPTURE REGISTERS OF THE PORTRAIT DERIVATIVE
# The capture register of each read data bit goes beside its SRAM output pin, just beyond
# the halo on the pin edge, before repair and legalization, as in release 2.0; here the pin
# edge may also face east or west, where the registers stand in two columns beside the pins.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set halo [expr {round($::env(SRAM_HALO_UM) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SRAM_MASTER) } {
    regexp {^([^/.]+)} [$inst getName] -> wrapper
    dict set srams $wrapper $inst
  }
}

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
  switch [$sram getOrient] {
    MX - R0 {
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
      # Alternate rows, since the pins stand closer than a flop is wide.
      set offset [expr {($bit % 2) * $row_height}]
      if { [$sram getOrient] eq "MX" } {
        set y [expr {[$sram_box yMax] + $halo + $offset}]
      } else {
        set y [expr {[$sram_box yMin] - $halo - $row_height - $offset}]
      }
    }
    R90 - R270 {
      # The row nearest the pin, in two columns.
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $row_height / 2}]
      set offset [expr {($bit % 2) * $width}]
      if { [$sram getOrient] eq "R90" } {
        set x [expr {[$sram_box xMax] + $halo + $offset}]
      } else {
        set x [expr {[$sram_box xMin] - $halo - $width - $offset}]
      }
    }
  }
  $inst setLocation $x $y
  incr moved
}
puts "Capture registers: $moved placed beside their SRAM output pins"
