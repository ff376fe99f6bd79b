# PIN SIDES OF THE PORTRAIT DERIVATIVE
# As in release 2.0: the sample stream with clk and rst_n west, the result stream east,
# AHB-Lite with hclk, hresetn and irq north, the test ports south. Each side's pins stand
# where logic meets that edge, and the pin placer orders them by the cells they reach.
#  A: west and east at the ends of S1 and S3, north and south in the middle channel.
#  B: west and east along the whole edge, north above strip E, south along the band.

# The flow sources this hook inside a procedure, so the procedures below read globals.
set block [ord::get_db_block]
set ::dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(SRAM_HALO_UM) * $::dbu)}]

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

proc um { value } {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

set ::srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SRAM_MASTER) } {
    regexp {^([^/.]+)} [$inst getName] -> wrapper
    dict set ::srams $wrapper [$inst getBBox]
  }
}
proc box { wrapper side } {
  return [[dict get $::srams $wrapper] $side]
}

set west_pins [ports_matching $block {clk rst_n s_axis_*}]
set east_pins [ports_matching $block {m_axis_*}]
set north_pins [ports_matching $block {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready hreadyout hresp hrdata* irq}]
set west_test {test_mode}
set east_test {scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
  if { $chain < 8 } {
    lappend west_test "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
  } else {
    lappend east_test "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
  }
}
set west_test [ports_matching $block $west_test]
set east_test [ports_matching $block $east_test]

if { $::env(PORTRAIT_ARRANGEMENT) eq "A" } {
  # S1 between u_buf0 and u_hist0, S3 between u_acc2 and u_acc3; the channel between the
  # columns.
  set west_region "[um [expr {[box u_buf0 yMax] + $halo}]]-[um [expr {[box u_hist0 yMin] - $halo}]]"
  set east_region "[um [expr {[box u_acc2 yMax] + $halo}]]-[um [expr {[box u_acc3 yMin] - $halo}]]"
  set channel_west [expr {[box u_buf0 xMax] + $halo}]
  set channel_east [expr {[box u_buf1 xMin] - $halo}]
  set middle [expr {($channel_west + $channel_east) / 2}]
  set north_region "[um $channel_west]-[um $channel_east]"
  set south_west "[um $channel_west]-[um $middle]"
  set south_east "[um $middle]-[um $channel_east]"
} else {
  # Columns 0 and 3 are flush with the west and east core edges, so the stream pins reach
  # their strips over Metal5 above the turned SRAMs, which the grid leaves free. Along the
  # whole edge, clk can stand level with the middle of the registers: from the south band the
  # tree was 0.3 ns longer (portrait-1).
  set west_region "[um [$core yMin]]-[um [$core yMax]]"
  set east_region $west_region
  set north_region "[um [expr {[box u_acc2 xMax] + $halo}]]-[um [expr {[box u_acc3 xMin] - $halo}]]"
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set south_west "[um [$core xMin]]-[um $middle]"
  set south_east "[um $middle]-[um [$core xMax]]"
}

set_io_pin_constraint -region left:$west_region -pin_names $west_pins
set_io_pin_constraint -region right:$east_region -pin_names $east_pins
set_io_pin_constraint -region top:$north_region -pin_names $north_pins
set_io_pin_constraint -region bottom:$south_west -pin_names $west_test
set_io_pin_constraint -region bottom:$south_east -pin_names $east_test
puts "Pins: west $west_region ([llength $west_pins]), east $east_region ([llength $east_pins]),\
 north $north_region ([llength $north_pins]), south $south_west ([llength $west_test]) and $south_east ([llength $east_test])"
