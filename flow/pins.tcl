# PIN SIDES
# West: sample stream with clk and rst_n, facing S1. East: result stream, facing S2.
# North: AHB-Lite, through the gaps of R4. South: test ports, through the gaps of R1.

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc ports_matching { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc um { dbu value } {
  return [format %.2f [expr {$value / double($dbu)}]]
}

# Boxes of the SRAMs by wrapper name
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SRAM_MASTER) } {
    regexp {^([^/.]+)} [$inst getName] -> wrapper
    dict set srams $wrapper [$inst getBBox]
  }
}

# S1 lies between R1 (u_buf0) and R2 (u_hist0), S2 between R3 (u_acc2) and R4 (u_acc3).
set south_strip_low [um $dbu [[dict get $srams u_buf0] yMax]]
set south_strip_high [um $dbu [[dict get $srams u_hist0] yMin]]
set north_strip_low [um $dbu [[dict get $srams u_acc2] yMax]]
set north_strip_high [um $dbu [[dict get $srams u_acc3] yMin]]

# Gaps of R1 and R4 between SRAM edges
set south_gap_west "[um $dbu [[dict get $srams u_buf0] xMax]]-[um $dbu [[dict get $srams u_buf1] xMin]]"
set south_gap_east "[um $dbu [[dict get $srams u_buf1] xMax]]-[um $dbu [[dict get $srams u_acc6] xMin]]"
set north_gap_west "[um $dbu [[dict get $srams u_acc5] xMax]]-[um $dbu [[dict get $srams u_acc4] xMin]]"
set north_gap_east "[um $dbu [[dict get $srams u_acc4] xMax]]-[um $dbu [[dict get $srams u_acc3] xMin]]"

# WEST AND EAST
set_io_pin_constraint -region left:${south_strip_low}-${south_strip_high} \
  -pin_names [ports_matching $block {clk rst_n s_axis_*}]
set_io_pin_constraint -region right:${north_strip_low}-${north_strip_high} \
  -pin_names [ports_matching $block {m_axis_*}]

# NORTH
# Requests, address and write data in the west gap; responses, read data and irq in the east.
set_io_pin_constraint -region top:$north_gap_west \
  -pin_names [ports_matching $block {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set_io_pin_constraint -region top:$north_gap_east \
  -pin_names [ports_matching $block {hreadyout hresp hrdata* irq}]

# SOUTH
# Chains 0 to 7 start and end in the west gap, 8 to 15 in the east gap, as they are
# stitched from west to east.
set west_test {test_mode}
set east_test {scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
  if { $chain < 8 } {
    lappend west_test "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
  } else {
    lappend east_test "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
  }
}
set_io_pin_constraint -region bottom:$south_gap_west -pin_names [ports_matching $block $west_test]
set_io_pin_constraint -region bottom:$south_gap_east -pin_names [ports_matching $block $east_test]
