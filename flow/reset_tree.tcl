# RESET TREES
# The core reset and the bus reset are built here as buffer trees, after global placement
# and before the resize stage's repair, so that every flop placed by then (spares too) is
# found on the nets. Left to repair_design, the core reset became chains of up to 29
# buffers on release 1.1, which the repair after global routing built again.
source [file join [file dirname [info script]] reset_nets.tcl]
set block [ord::get_db_block]
set fanout $::env(RESET_TREE_FANOUT)
set ::reset_tree_max_wire [expr {$::env(RESET_TREE_MAX_WIRE_UM) * [$block getDefUnits]}]
set tree_masters {}
foreach name $::env(RESET_TREE_BUFFERS) {
  lappend tree_masters [[ord::get_db] findMaster $name]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks are {x y iterm}. The sinks are cut into groups of at most fanout by location,
# each cut across the longer side of their box, with the group count shared in proportion.
proc split_sinks { sinks groups } {
  if { $groups <= 1 } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set low_groups [expr {$groups / 2}]
  set low_size [expr {int(round(double([llength $sinks]) * $low_groups / $groups))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$low_size - 1}]] $low_groups] \
    [split_sinks [lrange $sorted $low_size end] [expr {$groups - $low_groups}]]]
}

proc add_buffer { block master name x y } {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType SIGNAL
  [$inst findITerm X] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive { inst sinks } {
  set net [[$inst findITerm X] getNet]
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
}

# Levels of buffers at the groups' centres, from the sinks up, until one buffer at the
# root's driver takes what is left. Every sink is then the same number of levels down.
proc build_levels { block master prefix sinks fanout x y } {
  set level 0
  while { $level == 0 || [llength $sinks] > 1 } {
    incr level
    if { [llength $sinks] <= $fanout } {
      set groups [list $sinks]
      set places [list [list $x $y]]
    } else {
      set groups [split_sinks $sinks [expr {([llength $sinks] + $fanout - 1) / $fanout}]]
      set places {}
      foreach group $groups {
        set xs [lmap sink $group {lindex $sink 0}]
        set ys [lmap sink $group {lindex $sink 1}]
        lappend places [list [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
          [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]]
      }
    }
    # Repeaters on the way to each sink above the first level, the same number on every
    # path of a level, cut the long nets near the top. Left long, those are the nets that
    # a switching neighbour could pull low, and repair would cut them into chains.
    set repeater_count 0
    if { $level > 1 } {
      set farthest 0
      foreach group $groups place $places {
        lassign $place group_x group_y
        foreach sink $group {
          set farthest [expr {max($farthest, abs([lindex $sink 0] - $group_x) + abs([lindex $sink 1] - $group_y))}]
        }
      }
      set repeater_count [expr {max(0, int(ceil(double($farthest) / $::reset_tree_max_wire)) - 1)}]
    }
    set next {}
    foreach group $groups place $places {
      lassign $place group_x group_y
      set index [llength $next]
      set inst [add_buffer $block $master "${prefix}_${level}_$index" $group_x $group_y]
      set driven {}
      set count 0
      foreach sink $group {
        lassign $sink sink_x sink_y
        for {set step $repeater_count} {$step >= 1} {incr step -1} {
          set share [expr {double($step) / ($repeater_count + 1)}]
          set repeater_x [expr {round($group_x + ($sink_x - $group_x) * $share)}]
          set repeater_y [expr {round($group_y + ($sink_y - $group_y) * $share)}]
          set repeater [add_buffer $block $master "${prefix}_${level}_${index}_[incr count]" $repeater_x $repeater_y]
          drive $repeater [list $sink]
          lappend ::reset_tree_cells $repeater
          dict set ::reset_tree_level $repeater $level
          set sink [list $repeater_x $repeater_y [$repeater findITerm A]]
        }
        lappend driven $sink
      }
      drive $inst $driven
      lappend ::reset_tree_cells $inst
      dict set ::reset_tree_level $inst $level
      lappend next [list $group_x $group_y [$inst findITerm A]]
    }
    set sinks $next
  }
  return [lindex $sinks 0 2]
}

set ::reset_tree_cells {}
set ::reset_tree_level {}
foreach {name root} [list core [reset_core_root $block] bus [reset_bus_root $block]] {
  lassign [reset_walk $root] repeaters loads
  set old_cells 0

  # Old distribution out
  # A buffer in front of an output port stays, since the port must be driven by one.
  # Synthesis may build the distribution from inverters. Loads behind an even number of
  # them hang on the new buffer tree, and the others on a branch behind one inverter.
  set kept {}
  foreach {inst level} $repeaters {
    if { [llength [[reset_output_net $inst] getBTerms]] > 0 } {
      lappend kept $inst
    }
  }
  set inverted_loads {}
  set queue [list $root 0]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [reset_is_repeater $inst] && [lsearch -exact $kept $inst] < 0 } {
        set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
        lappend queue [reset_output_net $inst] [expr {$inverted ^ $flip}]
      } elseif { $inverted } {
        if { [lsearch -exact $kept $inst] >= 0 } {
          error "reset $name: the port buffer [$inst getName] sits behind an odd number of inverters"
        }
        lappend inverted_loads $iterm
      }
    }
  }
  set clears {}
  set others {}
  set inverted_others {}
  foreach {load level} $loads {
    if { [string match "*dbBTerm*" $load] } {
      continue
    }
    set inst [$load getInst]
    if { [lsearch -exact $kept $inst] >= 0 } {
      continue
    }
    set item [list {*}[centre $inst] $load]
    if { [lsearch -exact $inverted_loads $load] >= 0 } {
      lappend inverted_others $item
    } elseif { [[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "RESET_B" } {
      lappend clears $item
    } else {
      lappend others $item
    }
  }
  foreach inst $kept {
    lappend others [list {*}[centre $inst] [$inst findITerm A]]
  }
  foreach item [concat $clears $others $inverted_others] {
    [lindex $item 2] disconnect
  }
  foreach {inst level} $repeaters {
    if { [lsearch -exact $kept $inst] >= 0 } {
      continue
    }
    set net [reset_output_net $inst]
    odb::dbInst_destroy $inst
    if { $net ne "NULL" } {
      odb::dbNet_destroy $net
    }
    incr old_cells
  }

  # New tree
  # The clear pins hang on the tree and every other load (the output port's buffer, logic,
  # the bus side's synchronizer) on a branch of its own, both beside the root's driver.
  set driver [reset_driver $root]
  if { $driver ne "NULL" } {
    lassign [centre $driver] x y
  } else {
    set box [[lindex [$root getBTerms] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set first [llength $::reset_tree_cells]
  set master [lindex $tree_masters 0]
  [build_levels $block $master reset_${name}_tree $clears $fanout $x $y] connect $root
  if { [llength $others] > 0 } {
    [build_levels $block $master reset_${name}_branch $others $fanout $x $y] connect $root
  }
  if { [llength $inverted_others] > 0 } {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] reset_${name}_invert]
    set inverted_net [odb::dbNet_create $block reset_${name}_invert_net]
    $inverted_net setSigType SIGNAL
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $inverted_net
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [build_levels $block $master reset_${name}_inverted $inverted_others $fanout $x $y] connect $inverted_net
  }
  puts [format "Reset %s: %d clear pins, %d other loads and %d inverted loads, %d old buffers out, %d new buffers" \
    $name [llength $clears] [llength $others] [llength $inverted_others] $old_cells \
    [expr {[llength $::reset_tree_cells] - $first}]]
}

# SIZES
# Every tree cell starts at the smallest master and goes up one size a round while the
# slew at any of its loads is over the limit (slow corner, wires from the placement).
# Above the first level the limit is tighter, for the same reason as the repeaters.
set max_slew $::env(RESET_TREE_MAX_SLEW)
set upper_max_slew $::env(RESET_TREE_UPPER_MAX_SLEW)
set rounds 0
while { 1 } {
  estimate_parasitics -placement
  set over {}
  foreach inst $::reset_tree_cells {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    set limit [expr {[dict get $::reset_tree_level $inst] > 1 ? $upper_max_slew : $max_slew}]
    if { $worst > $limit } {
      lappend over $inst $worst
    }
  }
  set upsized 0
  foreach {inst worst} $over {
    set index [lsearch -exact $tree_masters [$inst getMaster]]
    if { $index < [llength $tree_masters] - 1 } {
      $inst swapMaster [lindex $tree_masters [expr {$index + 1}]]
      incr upsized
    }
  }
  puts [format "Reset tree sizes, round %d: %d cells over their limit, %d upsized" $rounds [expr {[llength $over] / 2}] $upsized]
  if { $upsized == 0 } {
    break
  }
  incr rounds
}
foreach {inst worst} $over {
  puts [format "Reset tree: %s at %s still drives a slew of %.3f ns" [$inst getName] [[$inst getMaster] getName] $worst]
}

# KEPT FROM REPAIR
# Later repairs (resize, tree stage, after global routing, power recovery, routed ECO)
# neither buffer nor size what is marked here. The branch to the other loads is left to
# repair: its few loads lie up to 3.4 mm apart, and unrepaired its buffer drove the bus
# side's synchronizer with 2.74 ns of slew at sign-off (spares-9).
foreach inst $::reset_tree_cells {
  if { [string match reset_*_branch_* [$inst getName]] || [string match reset_*_inverted_* [$inst getName]] } {
    continue
  }
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
[reset_core_root $block] setDoNotTouch 1
