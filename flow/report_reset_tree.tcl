# RESET DISTRIBUTION OF A SAVED STAGE
# One corner a session. Wires are estimated from the placement (with the flow's wire
# model where one is given), or read from the extraction once the stage is routed.
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built $::env(LAYOUT_CLOCK_TREE_BUILT)
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_PLATFORM)/setRC.tcl
if { [info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne "" } {
  read_spef $::env(LAYOUT_SPEF)
} else {
  if { [info exists ::env(LAYOUT_WIRE_MODEL)] && $::env(LAYOUT_WIRE_MODEL) ne "" } {
    set ::env(PLATFORM_DIR) $::env(LAYOUT_PLATFORM)
    source $::env(LAYOUT_WIRE_MODEL)
  }
  estimate_parasitics -placement
}
set ::sta_recovery_removal_checks_enabled 1
source [file join [file dirname [info script]] reset_nets.tcl]
set block [ord::get_db_block]
set fanout_limit $::env(RESET_TREE_FANOUT)
set faults {}

proc pin_of { load } {
  if { [string match "*dbBTerm*" $load] } {
    return [get_ports [$load getName]]
  }
  return [get_pins [reset_load_name $load]]
}

proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { $value eq "" || $value eq "INF" || $value eq "-INF" } {
    return ""
  }
  return $value
}

foreach {name root} [list core [reset_core_root $block] bus [reset_bus_root $block]] {
  lassign [reset_walk $root] repeaters loads

  # Structure
  set deepest 0
  set shallowest 1e9
  set widest [llength [$root getITerms]]
  array unset count_by_master
  foreach {inst level} $repeaters {
    set deepest [expr {max($deepest, $level)}]
    set fanout [expr {[llength [[reset_output_net $inst] getITerms]] - 1}]
    set widest [expr {max($widest, $fanout)}]
    incr count_by_master([[$inst getMaster] getName])
  }
  set clears 0
  set shallowest_clear 1e9
  set deepest_clear 0
  set others {}
  foreach {load level} $loads {
    set shallowest [expr {min($shallowest, $level)}]
    if { ![string match "*dbBTerm*" $load] && [[$load getMTerm] getName] eq "RESET_B" } {
      incr clears
      set shallowest_clear [expr {min($shallowest_clear, $level)}]
      set deepest_clear [expr {max($deepest_clear, $level)}]
    } else {
      lappend others "[reset_load_name $load] ($level)"
      # An output port sits behind the branch's buffer and its own.
      if { $level > 2 } {
        lappend faults "$name: [reset_load_name $load] is $level levels down"
      }
    }
  }
  if { $shallowest_clear != $deepest_clear } {
    lappend faults "$name: clear pins $shallowest_clear to $deepest_clear levels down"
  }
  if { $widest > $fanout_limit } {
    lappend faults "$name: a fanout of $widest"
  }
  set masters {}
  foreach master [lsort [array names count_by_master]] {
    lappend masters "$master $count_by_master($master)"
  }
  puts [format "Reset %s: root %s, %d clear pins, %d repeaters, depth %d to %d, widest fanout %d" \
    $name [$root getName] $clears [expr {[llength $repeaters] / 2}] $shallowest $deepest $widest]
  puts "Reset $name repeaters: [join $masters {, }]"
  puts "Reset $name other loads (depth): [join $others {, }]"

  # Insertion delay and slack at the clear pins
  set root_pin ""
  foreach iterm [$root getITerms] {
    if { [$iterm isOutputSignal] } {
      set root_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if { $root_pin eq "" } {
    set root_pin [get_ports [[lindex [$root getBTerms] 0] getName]]
  }
  set start [arrival $root_pin]
  set latest -1e9
  set earliest 1e9
  set recovery 1e9
  set removal 1e9
  set untimed 0
  foreach {load level} $loads {
    set pin [pin_of $load]
    set at [arrival $pin]
    if { $at eq "" || $start eq "" } {
      incr untimed
      lappend faults "$name: [reset_load_name $load] untimed"
      continue
    }
    set delay [expr {$at - $start}]
    if { ![string match "*dbBTerm*" $load] && [[$load getMTerm] getName] eq "RESET_B" } {
      if { $delay > $latest } {
        set latest $delay
        set latest_pin [reset_load_name $load]
      }
      set earliest [expr {min($earliest, $delay)}]
      foreach {kind property} {recovery slack_max removal slack_min} {
        set slack [get_property $pin $property]
        if { $slack ne "" && $slack ne "INF" && $slack < [set $kind] } {
          set $kind $slack
          set ${kind}_pin [reset_load_name $load]
        }
      }
    } else {
      puts [format "Reset %s to %s: %.3f ns after the root, slack %s" $name [reset_load_name $load] $delay \
        [get_property $pin slack_max]]
    }
  }
  puts [format "Reset %s insertion to the clear pins: %.3f to %.3f ns (latest %s), %d loads untimed" \
    $name $earliest $latest $latest_pin $untimed]
  puts [format "Reset %s recovery: %.3f ns at %s" $name $recovery $recovery_pin]
  puts [format "Reset %s removal: %.3f ns at %s" $name $removal $removal_pin]
}

if { [llength $faults] > 0 } {
  foreach fault $faults {
    puts "Reset tree fault: $fault"
  }
  error "reset trees: [llength $faults] faults"
}
puts "Reset trees: balanced, within a fanout of $fanout_limit, other loads at most 2 levels down"
