# CLOCK TREE DOWNSIZING
# Tree cells are taken down in size, latest first, within a slew limit on their net, a
# limit on how much later their output arrives and a latency limit on every register
# below them, the weight launch delay included. A step that moves an SRAM clock lead out
# of 1.05 to 1.25 ns is taken back: outside it the next step moves the SRAM's gate up the
# tree, and on release 1.1 such leads read 0.2 to 0.5 ns longer after routing.
set clock_power_max_slew $::env(CLOCK_POWER_MAX_SLEW)
set clock_power_max_delay $::env(CLOCK_POWER_MAX_DELAY)
set clock_power_lead_min 1.05
set clock_power_lead_max 1.25
set smaller_cell {
  sg13g2_buf_16 sg13g2_buf_8
  sg13g2_buf_8 sg13g2_buf_4
  sg13g2_buf_4 sg13g2_buf_2
  sg13g2_buf_2 sg13g2_buf_1
  sg13g2_inv_16 sg13g2_inv_8
  sg13g2_inv_8 sg13g2_inv_4
  sg13g2_inv_4 sg13g2_inv_2
  sg13g2_inv_2 sg13g2_inv_1
}

proc clock_cell { inst } {
  return [regexp {^sg13g2_(buf_|inv_|slgcp_)} [[$inst getMaster] getName]]
}

proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc arrival { iterm } {
  return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

proc worst_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
  }
  return $worst
}

# Register and SRAM clock pins below a net. Judging only the pin that was latest before
# the pass let the tree end 0.09 ns over the limit (route-20).
array unset ::sinks_below
proc sinks_below { net } {
  set name [$net getName]
  if { [info exists ::sinks_below($name)] } {
    return $::sinks_below($name)
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [clock_cell $inst] } {
      set output [output_pin $inst]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        lappend sinks {*}[sinks_below [$output getNet]]
      }
    } else {
      lappend sinks [sta::find_pin [$iterm getName]]
    }
  }
  set ::sinks_below($name) $sinks
  return $sinks
}

# A sink past its limit: the weight launch registers have a lower one (WEIGHT_LATENCY_LIMIT).
proc over_latency { sinks } {
  foreach pin $sinks {
    set limit $::env(CLOCK_POWER_MAX_LATENCY)
    if { [string match $::env(WEIGHT_LAUNCH_REGISTERS) [get_full_name $pin]] } {
      set limit $::env(WEIGHT_LATENCY_LIMIT)
    }
    if { [get_property $pin arrival_max_rise] > $limit } {
      return 1
    }
  }
  return 0
}

# Cells whose registers all capture the weight load keep their size. Their clock runs only
# while the weights load, so they draw almost no power, and each step down made the load's
# hold worse (worst weight hold slack -0.036 ns after three passes, against +0.009 ns).
proc weight_capture_only { sinks } {
  if { [llength $sinks] == 0 } {
    return 0
  }
  foreach pin $sinks {
    if { ![string match $::env(WEIGHT_CAPTURE_REGISTERS) [get_full_name $pin]] } {
      return 0
    }
  }
  return 1
}

# Registers that feed and capture an SRAM
proc lead_registers { block sram wrapper } {
  set registers {}
  set queue {}
  foreach iterm [$sram getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "A_CLK" && [$iterm getNet] ne "NULL" } {
      lappend queue [$iterm getNet]
    }
  }
  array set seen {}
  while { [llength $queue] > 0 } {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if { [info exists seen([$net getName])] } {
      continue
    }
    set seen([$net getName]) 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      if { [[$driver getMaster] isSequential] } {
        lappend registers [$driver findITerm CLK]
        continue
      }
      foreach input [$driver getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend queue [$input getNet]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if { [string match "${wrapper}?dout*" [$inst getName]] && [[$inst getMaster] isSequential] } {
      lappend registers [$inst findITerm CLK]
    }
  }
  return [lsort -unique [lsearch -all -inline -not $registers NULL]]
}

proc leads_within { srams low high } {
  foreach {clock_pin registers} $srams {
    set total 0.0
    foreach register $registers {
      set total [expr {$total + [arrival $register]}]
    }
    set lead [expr {$total / [llength $registers] - [arrival $clock_pin]}]
    if { $lead < $low || $lead > $high } {
      return 0
    }
  }
  return 1
}

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SRAM_MASTER) } {
    regexp {^([^/.]+)} [$inst getName] -> wrapper
    lappend srams [$inst findITerm A_CLK] [lead_registers $block $inst $wrapper]
  }
}
set leads_checked [leads_within $srams $clock_power_lead_min $clock_power_lead_max]

# A cell is taken one size down a pass. Passes repeat, each on the arrivals that the last one
# left, while any cell moves, up to CLOCK_POWER_PASSES: after one pass most cells sat a size
# above what the limits allow, and two more took 0.40 mW off the tree's estimate (clock-11).
for { set pass 1 } { $pass <= $::env(CLOCK_POWER_PASSES) } { incr pass } {
  set tree_cells {}
  foreach inst [$block getInsts] {
    if { [string match clkbuf* [$inst getName]] && [dict exists $smaller_cell [[$inst getMaster] getName]] } {
      set output [output_pin $inst]
      set sinks [sinks_below [$output getNet]]
      if { [weight_capture_only $sinks] } {
        continue
      }
      lappend tree_cells [list $inst [arrival $output] $sinks]
    }
  }

  set resized 0
  foreach entry [lsort -real -decreasing -index 1 $tree_cells] {
    lassign $entry inst - sinks
    set master [[$inst getMaster] getName]
    set output [output_pin $inst]
    set before [arrival $output]
    replace_cell [$inst getName] [dict get $smaller_cell $master]
    if { [arrival $output] - $before > $clock_power_max_delay
         || [worst_slew [$output getNet]] > $clock_power_max_slew
         || [over_latency $sinks]
         || ($leads_checked && ![leads_within $srams $clock_power_lead_min $clock_power_lead_max]) } {
      replace_cell [$inst getName] $master
      continue
    }
    incr resized
  }
  puts [format "Clock tree downsizing, pass %d: %d of %d tree cells one size down, SRAM leads %s" \
    $pass $resized [llength $tree_cells] [expr {$leads_checked ? "held in the window" : "outside the window before, not checked"}]]
  if { $resized == 0 } {
    break
  }
}
