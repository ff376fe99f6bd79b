# RESET ROOTS AND THEIR DISTRIBUTION
# The core reset starts at the output of the synchronizer's test-mode bypass, the cell
# that its second stage drives, and the bus reset at its port. Below a root, buffers and
# inverters belong to the distribution and every other pin or port is a load.

proc reset_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc reset_is_repeater { inst } {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc reset_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc reset_core_root { block } {
  set synchronizer NULL
  foreach inst [$block getInsts] {
    if { [string match "u_core_rst?stage2*" [$inst getName]] && [[$inst getMaster] isSequential] } {
      set synchronizer $inst
    }
  }
  if { $synchronizer eq "NULL" } {
    error "reset: no second stage of the core reset synchronizer"
  }
  # Through buffers to the first combinational cell, past the scan chain's next flop.
  set queue [list [reset_output_net $synchronizer]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [reset_is_repeater $inst] } {
        lappend queue [reset_output_net $inst]
      } elseif { ![[$inst getMaster] isSequential] } {
        return [reset_output_net $inst]
      }
    }
  }
  error "reset: the synchronizer's second stage drives no combinational cell"
}

proc reset_bus_root { block } {
  set port [$block findBTerm hresetn]
  if { $port eq "NULL" } {
    error "reset: no port hresetn"
  }
  return [$port getNet]
}

# Every repeater below a net with its level (1 = driven by the root net), and every load
# with the number of repeaters in front of it. Loads are ITerms or BTerms.
proc reset_walk { root } {
  set repeaters {}
  set loads {}
  set queue [list $root 0]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net level]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [reset_is_repeater $inst] } {
        set out [reset_output_net $inst]
        lappend repeaters $inst [expr {$level + 1}]
        if { $out ne "NULL" } {
          lappend queue $out [expr {$level + 1}]
        }
      } else {
        lappend loads $iterm $level
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend loads $bterm $level
      }
    }
  }
  return [list $repeaters $loads]
}

proc reset_load_name { load } {
  if { [string match "*dbBTerm*" $load] } {
    return [$load getName]
  }
  return "[[$load getInst] getName]/[[$load getMTerm] getName]"
}
