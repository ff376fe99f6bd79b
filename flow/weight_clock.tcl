# LATE WEIGHT LAUNCH CLOCK
# The flux unit's weight registers load straight from the register file's weight registers,
# with no logic between, and the two clock branches part at the root's first levels. With the
# OCV derate on both branches such paths sit near the hold margin even when the branches are
# balanced, and the estimates after global routing and the extraction each took a few ps more,
# so repair padded nearly every one of the 496 bits. Delay cells in front of the register file's
# weight write gates move the launch instead, shared by the gates of one clock net, until the weight
# paths from its registers keep WEIGHT_HOLD_RESERVE_NS beyond the hold margin. Their own input
# paths then lose that much hold slack, which repair recovers at the 16 write-data drivers.
# A delay cell that takes a weight register past WEIGHT_LATENCY_LIMIT is taken out again,
# because these registers are the latest of the tree and one of them ends a scan chain, so
# that they set both the insertion delay and the port skew. Repair pads what is left.
# The script runs before the tree downsizing and again after the SRAM leads.
set block [ord::get_db_block]
set hold_target [expr {$::env(HOLD_SLACK_MARGIN) + $::env(WEIGHT_HOLD_RESERVE_NS)}]
set weight_latency_limit $::env(WEIGHT_LATENCY_LIMIT)
if { ![info exists ::weight_clock_cells] } {
  set ::weight_clock_cells 0
}

proc weight_hold_slack { registers } {
  set worst 1e9
  foreach register $registers {
    set net [[$register findITerm Q] getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "D" && [string match $::env(WEIGHT_CAPTURE_REGISTERS) [$load getName]] } {
        set worst [expr {min($worst, [get_property [get_pins [$load getName]/D] slack_min])}]
      }
    }
  }
  return $worst
}

proc weight_latest { registers } {
  set latest 0.0
  foreach register $registers {
    set latest [expr {max($latest, [clock_arrival [$register getName]/CLK])}]
  }
  return $latest
}

set gate_registers [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] && [string match $::env(WEIGHT_LAUNCH_REGISTERS) [$inst getName]] } {
    set gate [driver_of [lindex [branch_levels [[$inst findITerm CLK] getNet]] end]]
    dict lappend gate_registers $gate $inst
  }
}

# Gates on one clock net share their delay cells.
set net_gates [dict create]
dict for {gate registers} $gate_registers {
  dict lappend net_gates [[[$gate findITerm CLK] getNet] getName] $gate
}

set delayed 0
set cells 0
set capped 0
set worst_before 1e9
set worst_after 1e9
dict for {net gates} $net_gates {
  set registers {}
  set clock_pins {}
  foreach gate $gates {
    lappend registers {*}[dict get $gate_registers $gate]
    lappend clock_pins [$gate getName]/CLK
  }
  set slack [weight_hold_slack $registers]
  set worst_before [expr {min($worst_before, $slack)}]
  set count 0
  while { $slack < $hold_target && $count < $::env(WEIGHT_CLOCK_DELAY_MAX) } {
    set name weight_clock_delay_[incr ::weight_clock_cells]
    set upstream [[[lindex $gates 0] findITerm CLK] getNet]
    insert_buffer -buffer_cell $::env(WEIGHT_CLOCK_DELAY_CELL) -load_pins [get_pins $clock_pins] \
      -buffer_name $name -net_name $name
    estimate_parasitics -placement
    if { [weight_latest $registers] > $weight_latency_limit } {
      foreach gate $gates {
        move_pin [$gate findITerm CLK] $upstream
      }
      estimate_parasitics -placement
      incr capped
      break
    }
    set slack [weight_hold_slack $registers]
    incr count
    incr cells
  }
  if { $count > 0 } {
    incr delayed [llength $gates]
  }
  set worst_after [expr {min($worst_after, $slack)}]
}

puts [format "Weight clock: %d of %d write gates on %d clock nets delayed by %d more cells, %d nets held by the latency limit, worst weight hold slack %.3f to %.3f ns (aim %.3f)" \
  $delayed [dict size $gate_registers] [dict size $net_gates] $cells $capped $worst_before $worst_after $hold_target]
