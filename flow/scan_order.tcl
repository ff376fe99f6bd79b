# SCAN ORDER WITH THE TREE
# The chains keep the flops that the placement stitch gave them, and each keeps its first
# flop, but the order within a chain is taken again now that the clock arrivals are known.
# From each flop the next one is the nearest by wire, with a distance added for every
# nanosecond by which the next flop is clocked later than the current one, beyond a
# small tolerance. The chain then steps from late branches to early ones, and neighbours
# share a leaf wherever the leaf has more of the chain's flops. A shift path whose
# capturing flop is clocked later than its launching one needs hold buffers.
# Arrivals are the early ones, which are the fast corner's.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set ::scan_family "[regsub {_[0-9]+$} $::env(SCAN_FLOP_MASTER) {}]_*"
set late_cost [expr {$::env(SCAN_ORDER_LATE_COST_UM_PER_NS) * $dbu}]
set late_free $::env(SCAN_ORDER_LATE_FREE_NS)

proc is_scan_flop { inst } {
  return [string match $::scan_family [[$inst getMaster] getName]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The flop or scan_in port ahead of a scan input, through buffers.
proc scan_source { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return [list none ""]
    }
    set inst [$driver getInst]
    if { [is_scan_flop $inst] } {
      return [list flop $inst]
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return [list none ""]
    }
    set net [$input getNet]
  }
}

# Buffers left without loads go, back to the flop or port.
proc remove_unloaded_buffers { net } {
  while { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set inst [[lindex [$net getITerms] 0] getInst]
    set input [$inst findITerm A]
    if { [is_scan_flop $inst] || $input eq "NULL" } {
      return
    }
    set upstream [$input getNet]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    set net $upstream
  }
}

proc is_synchronizer { name } {
  foreach pattern $::env(SCAN_SYNC_PATTERNS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc link_length { from to } {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# CHAINS AS STITCHED
array unset scan_next
array unset scan_arrival
set heads {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  set name [$inst getName]
  set scan_arrival($name) [get_property [get_pins [string map {\\ \\\\} $name]/CLK] arrival_min_rise]
  lassign [scan_source [[$inst findITerm SCD] getNet]] kind source
  switch $kind {
    port { lappend heads [list $source $inst] }
    flop { set scan_next([$source getName]) $inst }
    default { utl::error FLW 911 "Scan order: no source ahead of $name/SCD" }
  }
}

set reordered 0
foreach head [lsort -dictionary -index 0 $heads] {
  lassign $head port first
  regexp {\[(\d+)\]} $port -> chain
  set flops [list $first]
  while { [info exists scan_next([[lindex $flops end] getName])] } {
    lappend flops $scan_next([[lindex $flops end] getName])
  }

  # ORDER
  set current $first
  set remaining [lrange $flops 1 end]
  set order [list $first]
  while { [llength $remaining] > 0 } {
    set current_arrival $scan_arrival([$current getName])
    lassign [$current getLocation] x0 y0
    set best 0
    set best_cost Inf
    set index 0
    foreach candidate $remaining {
      lassign [$candidate getLocation] x1 y1
      set late [expr {$scan_arrival([$candidate getName]) - $current_arrival - $late_free}]
      set cost [expr {abs($x1 - $x0) + abs($y1 - $y0) + ($late > 0 ? $late * $late_cost : 0)}]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    set current [lindex $remaining $best]
    lappend order $current
    set remaining [lreplace $remaining $best $best]
  }

  # A synchronizer stage that ends the chain goes where it adds the least wire.
  while { [is_synchronizer [[lindex $order end] getName]] } {
    set stage [lindex $order end]
    set order [lrange $order 0 end-1]
    set best 1
    set best_cost Inf
    for {set index 1} {$index < [llength $order]} {incr index} {
      set before [lindex $order [expr {$index - 1}]]
      set after [lindex $order $index]
      set cost [expr {[link_length $before $stage] + [link_length $stage $after] - [link_length $before $after]}]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best $index
      }
    }
    set order [linsert $order $best $stage]
  }

  # STITCH AGAIN
  # The path to scan_out leaves the old last flop's fan-out where a net serves it alone,
  # and moves from there to the new last flop's output. Buffers that also drive functional
  # loads stay where they are.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tail $scan_out
  set tail_net [$scan_out getNet]
  while { 1 } {
    set driver [net_driver $tail_net]
    set loads [expr {[llength [$tail_net getITerms]] + [llength [$tail_net getBTerms]] - 1}]
    if { $driver eq "NULL" || [is_scan_flop [$driver getInst]] || $loads != 1 } {
      break
    }
    set tail [[$driver getInst] findITerm A]
    set tail_net [$tail getNet]
  }
  lassign [scan_source $tail_net] kind source
  if { $kind ne "flop" || $source ne [lindex $flops end] } {
    utl::error FLW 912 "Scan order: scan_out\[$chain\] is not fed by the chain's last flop"
  }

  set length_before 0
  set late_before 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set from [lindex $flops [expr {$index - 1}]]
    set to [lindex $flops $index]
    set length_before [expr {$length_before + [link_length $from $to]}]
    if { $scan_arrival([$to getName]) - $scan_arrival([$from getName]) > 0.02 } {
      incr late_before
    }
  }
  set length_after 0
  set late_after 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set from [lindex $order [expr {$index - 1}]]
    set to [lindex $order $index]
    set length_after [expr {$length_after + [link_length $from $to]}]
    if { $scan_arrival([$to getName]) - $scan_arrival([$from getName]) > 0.02 } {
      incr late_after
    }
    set scan_input [$to findITerm SCD]
    set source_net [[$from findITerm Q] getNet]
    set old_net [$scan_input getNet]
    if { $old_net ne $source_net } {
      $scan_input disconnect
      $scan_input connect $source_net
      remove_unloaded_buffers $old_net
      incr reordered
    }
  }
  set last_net [[[lindex $order end] findITerm Q] getNet]
  if { $tail_net ne $last_net } {
    $tail disconnect
    $tail connect $last_net
  }
  puts [format "Scan order: chain %2d, %4d flops, %7.0f to %7.0f um of links, %3d to %3d links clocked over 0.02 ns later than their source" \
    $chain [llength $order] [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $late_before $late_after]
}
puts "Scan order: $reordered scan inputs stitched again"
estimate_parasitics -placement
