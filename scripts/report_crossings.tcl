# CROSSINGS OF A FLOORPLAN
# The worst setup path of each group of registers that may cross an SRAM row, column or strip,
# with its slack, the distance between its two registers and the half-perimeter length of the
# nets along it. One corner and the functional constraints; wires estimated from the placement.
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 0
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_PLATFORM)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Location and name of a path's first or last pin: its instance, or the port.
proc pin_place { pin } {
  set port [get_ports -quiet [get_full_name $pin]]
  if { $port ne "" } {
    set box [[sta::sta_to_db_port $port] getBBox]
    return [list [get_full_name $port] [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [concat [list [$inst getName]] [centre $inst]]
}

proc path_report { name path } {
  set pins {}
  foreach point [$path points] {
    lappend pins [$point pin]
  }
  lassign [pin_place [lindex $pins 0]] start x0 y0
  lassign [pin_place [lindex $pins end]] end x1 y1
  set length 0.0
  set seen {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    set net_name [get_full_name $net]
    if { [dict exists $seen $net_name] } {
      continue
    }
    dict set seen $net_name 1
    set db_net [[ord::get_db_block] findNet $net_name]
    if { $db_net ne "NULL" } {
      set box [$db_net getTermBBox]
      set length [expr {$length + ([$box dx] + [$box dy]) / double($::dbu)}]
    }
  }
  puts [format "Crossing %-28s slack %7s ns  distance %7.1f um  nets %7.1f um  %s (%.0f, %.0f) -> %s (%.0f, %.0f)" \
    $name [sta::format_time [$path slack] 3] [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $length \
    $start $x0 $y0 $end $x1 $y1]
}

proc crossing { name from to } {
  set from_cells [get_cells -quiet $from]
  set to_cells [get_cells -quiet $to]
  if { [llength $from_cells] == 0 || [llength $to_cells] == 0 } {
    error "Crossing $name: no registers match $from or $to"
  }
  set paths [find_timing_paths -from $from_cells -to $to_cells -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    error "Crossing $name: no timed path"
  }
  path_report $name [lindex $paths 0]
}

# FIELDS ACROSS TWO SRAMS
# Field f of a row takes bits 26f to 26f + 25 of the accumulator row, 64 bits to an SRAM, from
# the capture registers to the difference stage of its slice.
foreach field {2 4 7 9 12} {
  set low [expr {26 * $field}]
  set high [expr {$low + 25}]
  set first [expr {$low / 64}]
  set second [expr {$high / 64}]
  foreach sram [list $first $second] {
    crossing "field $field from u_acc$sram" "u_acc$sram.dout*" \
      "u_pipe.u_update_wide.g_slice\\\[$field\\\].u_slice.difference*"
  }
}

# WINDOW READS AND HISTORY WRITE-BACK
foreach sram {u_buf0 u_buf1 u_hist0 u_hist1 u_hist2} {
  crossing "read of $sram" "$sram.dout*" "u_pipe.u_window.*"
}
foreach sram {u_hist0 u_hist1 u_hist2} {
  set paths [find_timing_paths -from [get_cells u_pipe.u_window.hist_din*] -to [get_pins $sram.u_macro/A_DIN*] \
    -path_delay max -group_path_count 1]
  path_report "write-back to $sram" [lindex $paths 0]
}

# LINK FROM THE LANES TO THE UPDATE
crossing "link" "u_pipe.u_link.beat_q*" "u_pipe.u_link.arrive*"
crossing "link to the slices" "u_pipe.u_link.arrive*" "u_pipe.u_update_wide.*"

# WORST PATHS OF THE CORE CLOCK
set reported 0
foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  if { [$path path_group_name] eq "clk" && $reported < 5 } {
    path_report "worst of clk" $path
    incr reported
  }
}
