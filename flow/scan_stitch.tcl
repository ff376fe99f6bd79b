# SCAN CHAINS
# Chains 0 to 14 take the clk flops, 15 the hclk flops. The clk flops are ordered by
# location, S1 before S2, in columns from west to east with the rows of each column
# taken up and down in turn, and cut into 14 + 1 runs of equal length. Each chain starts
# at scan_in[i] and ends at scan_out[i]. Synchronizer stages never stand first or last.

set block [ord::get_db_block]
set scan_master $::env(SCAN_FLOP_MASTER)
set core [$block getCoreArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# CLOCK DOMAIN OF A NET
# Back from a clock pin through buffers, inverters and clock gates to a port.
proc clock_source { net } {
  global clock_source_of
  if { [info exists clock_source_of($net)] } {
    return $clock_source_of($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set source [$bterm getName]
    }
  }
  if { $source eq "" } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inputs {}
      foreach input [[$iterm getInst] getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          dict set inputs [[$input getMTerm] getName] [$input getNet]
        }
      }
      if { [dict exists $inputs CLK] } {
        set source [clock_source [dict get $inputs CLK]]
      } elseif { [dict size $inputs] == 1 } {
        set source [clock_source [lindex [dict values $inputs] 0]]
      }
    }
  }
  set clock_source_of($net) $source
  return $source
}

# SYNCHRONIZER STAGES
# First stages of level synchronizers and both reset synchronizer flops, by name.
proc is_synchronizer { name } {
  foreach pattern $::env(SCAN_SYNC_PATTERNS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# FLOPS BY DOMAIN
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set column_width [expr {round($::env(SCAN_COLUMN_UM) * $dbu)}]
set core_flops {}
set bus_flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $scan_master } {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set strip [expr {$y < $middle_y ? 0 : 1}]
  set column [expr {($x - [$core xMin]) / $column_width}]
  set key_y [expr {$column % 2 ? -$y : $y}]
  set entry [list $strip $column $key_y $inst]
  if { $domain eq $::env(SCAN_CORE_CLOCK) } {
    lappend core_flops $entry
  } elseif { $domain eq $::env(SCAN_BUS_CLOCK) } {
    lappend bus_flops $entry
  } else {
    utl::error FLW 901 "Scan: [$inst getName] has clock source '$domain'"
  }
}
set core_flops [lsort -integer -index 2 $core_flops]
set core_flops [lsort -integer -index 1 $core_flops]
set core_flops [lsort -integer -index 0 $core_flops]
set bus_flops [lsort -integer -index 2 $bus_flops]
set bus_flops [lsort -integer -index 1 $bus_flops]

# CHAINS
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [lmap entry [lrange $core_flops $first $last] {lindex $entry 3}]
}
lappend chains [lmap entry $bus_flops {lindex $entry 3}]

# Synchronizer stages at an end move to the middle of their chain.
proc move_off_ends { flops } {
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach end {0 end} {
      set inst [lindex $flops $end]
      if { [is_synchronizer [$inst getName]] } {
        set flops [lreplace $flops $end $end]
        set flops [linsert $flops [expr {[llength $flops] / 2}] $inst]
      }
    }
  }
  foreach end {0 end} {
    if { [is_synchronizer [[lindex $flops $end] getName]] } {
      utl::error FLW 902 "Scan: chain ends on synchronizer [[lindex $flops $end] getName]"
    }
  }
  return $flops
}

# STITCH
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A driver (tie or port buffer) left without loads goes, and so in turn does its own.
proc remove_unloaded { net } {
  if { [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1 } {
    return
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbNet_destroy $net
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_unloaded $input
  }
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [move_off_ends [lindex $chains $chain]]

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst]
  }

  # scan_out is tied low in the RTL until the chain takes it over.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if { $old_net ne "NULL" } {
    $scan_out disconnect
    remove_unloaded $old_net
  }
  $scan_out connect $previous
  puts [format "Scan: chain %2d has %5d flops, %s to %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
