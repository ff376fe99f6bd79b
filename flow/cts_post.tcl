# WIRE SETTINGS
# The tree builder leaves wire settings of its own in the session, under which the latest
# registers read 0.03 to 0.04 ns earlier than in a fresh session (clock-5), so the
# platform's settings, the wire model and the kit's vias are given again.
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::env(WIRE_MODEL_TCL) ne "" } {
  source $::env(WIRE_MODEL_TCL)
}
source [file join [file dirname [info script]] kit_vias.tcl]
source [file join [file dirname [info script]] spares_gate_enable.tcl]

# CONSTRAINTS WITH THE TREE
# Port budgets and the crossings' bounds follow the built tree, and the SRAM pins' latency
# from before the tree goes.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
unset_clock_latency [get_pins */A_CLK]
estimate_parasitics -placement

# TREE QUERIES
proc clock_arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_tree_cell { inst } {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Nets up a branch from a net, through tree cells, that carry the same polarity.
proc branch_levels { net } {
  set levels [list $net]
  set inverted 0
  set driver [driver_of $net]
  while { $driver ne "NULL" && [is_tree_cell $driver] } {
    set net [[$driver findITerm A] getNet]
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$driver getMaster] getName]]}]
    if { !$inverted } {
      lappend levels $net
    }
    set driver [driver_of $net]
  }
  return $levels
}

# Tree cells left without loads go, up the branch.
proc remove_unloaded { net } {
  while { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set cell [[lindex [$net getITerms] 0] getInst]
    if { ![is_tree_cell $cell] } {
      return
    }
    set upstream [[$cell findITerm A] getNet]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $cell
    set net $upstream
  }
}

proc move_pin { iterm net } {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  remove_unloaded $old
}

# Latest register clock pin of clk, the mean over its registers, and the latest register
# on a port path (the sign-off's port skew is the latter's distance from the mean).
proc clock_reading { step } {
  set latest -1.0
  set latest_pin ""
  set total 0.0
  set count 0
  foreach pin [get_fanout -from [get_ports clk] -trace_arcs all] {
    if { ![get_property $pin is_register_clock] || [get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM_MASTER) } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set total [expr {$total + $arrival}]
    incr count
    if { $arrival > $latest } {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  set data_inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if { ![regexp {^(clk|hclk|rst_n|hresetn|scan_en|test_mode|scan_in.*)$} [get_full_name $port]] } {
      lappend data_inputs $port
    }
  }
  set port_registers [concat \
    [get_fanin -to [get_ports -filter "direction == output" *] -startpoints_only -trace_arcs enabled] \
    [get_fanout -from $data_inputs -endpoints_only -trace_arcs enabled]]
  set port_latest -1.0
  set port_pin ""
  foreach pin $port_registers {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      if { "clk" ni [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}] } {
        continue
      }
      set arrival [get_property $clock_pin arrival_max_rise]
      if { $arrival > $port_latest } {
        set port_latest $arrival
        set port_pin [get_full_name $clock_pin]
      }
    }
  }
  set mean [expr {$total / $count}]
  puts [format "Clock reading %s: clk latest %.3f ns at %s, mean %.3f ns, latest port register %.3f ns at %s (%.3f over the mean)" \
    $step $latest $latest_pin $mean $port_latest $port_pin [expr {$port_latest - $mean}]]
}

# LATENCY AND DOWNSIZING
# The weight launch delay goes in first, so that the downsizing's latency limit covers
# the registers behind it. It is topped up after the SRAM leads, within the same limit.
source [file join [file dirname [info script]] weight_clock.tcl]
source [file join [file dirname [info script]] clock_power.tcl]
clock_reading "after downsizing"

# EARLY SRAM CLOCK
# Each SRAM clock pin hangs on its group's own gate, and must arrive 1.0 to 1.3 ns ahead
# of the registers that feed and capture that SRAM. At 8.0 ns the read path needs the
# upper part of that window, and the SRAM's input hold (about 1 ns at the slow corner)
# only gains from it. Where the tree builder has built the lead from the latency that
# the constraints give the SRAM pins before the tree, the steps below find every lead in
# the window and change nothing. Where it balanced the pins against the registers, the
# lead is made in three steps:
#  1. the gate's own clock input moves up its branch of the tree, to the net of the same
#     polarity that brings its SRAMs' leads closest to the window, above all none short;
#  2. an SRAM pin still short of 1.0 ns moves up its own branch below the gate, to the
#     net whose lead comes nearest 1.15 ns, but never onto the gate's output (the SRAMs
#     of a group would then load one gate with millimetres of wire);
#  3. each pin whose lead is then above the window has its driver sized down or, where
#     that is not enough, delay cells put in front of it;
#  4. where a delay cell took the lead under the window, its input moves up the branch.
# Tree cells left without loads are removed.
set block [ord::get_db_block]
# The tree builder builds a lead of 1.0 ns, and every group below SRAM_LEAD_MIN_NS moves up.
set early_min $::env(SRAM_LEAD_MIN_NS)
set early_max $::env(SRAM_LEAD_MAX_NS)
set early_aim $::env(SRAM_LEAD_AIM_NS)
# With the wire model that follows the extraction, the routed leads of the south strip's
# SRAMs read up to 0.1 ns shorter than here, and those of the north strip up to 0.11 ns
# longer at 8.0 ns (integ-20: u_acc2 1.208 ns here, 1.317 ns routed). Delay cells hold each
# lead to SRAM_LEAD_MAX_ESTIMATED_NS here: a bound of 1.2 ns took the leads that needed a
# cell down to 1.05 to 1.08 ns (integ-21).
set early_max_estimated $::env(SRAM_LEAD_MAX_ESTIMATED_NS)

# Where a layout's routing is known to move some SRAMs' leads by about the same amount,
# SRAM_LEAD_ROUTING_SHIFT_NS gives that amount by wrapper, and every bound above is held
# against the lead plus the shift.
array unset ::lead_shift
foreach {wrapper shift} $::env(SRAM_LEAD_ROUTING_SHIFT_NS) {
  set ::lead_shift($wrapper) $shift
}

proc routed_lead { sram lead } {
  regexp {^([^/.]+)} [$sram getName] -> wrapper
  if { [info exists ::lead_shift($wrapper)] } {
    return [expr {$lead + $::lead_shift($wrapper)}]
  }
  return $lead
}

# Lead of an SRAM over the mean clock arrival of its registers, as routing will read it
proc sram_lead { sram registers_arrival } {
  return [routed_lead $sram [expr {$registers_arrival - [clock_arrival [$sram getName]/A_CLK]}]]
}

# Registers in the fan-in of the SRAM's inputs, and its own capture registers.
proc sram_registers { block sram wrapper } {
  set registers {}
  set queue {}
  foreach iterm [$sram getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "A_CLK" && [$iterm getNet] ne "NULL" } {
      lappend queue [$iterm getNet]
    }
  }
  array set visited {}
  while { [llength $queue] > 0 } {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if { [info exists visited($net)] } {
      continue
    }
    set visited($net) 1
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      continue
    }
    if { [[$driver getMaster] isSequential] } {
      lappend registers $driver
      continue
    }
    foreach input [$driver getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        lappend queue [$input getNet]
      }
    }
  }
  foreach inst [$block getInsts] {
    if { [string match "${wrapper}?dout*" [$inst getName]] && [[$inst getMaster] isSequential] } {
      lappend registers $inst
    }
  }
  return [lsort -unique $registers]
}

# Latest register clock pin of clk, over the pins that clock_reading found first.
proc latest_register { } {
  set latest -1.0
  foreach pin $::register_clock_pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# Mean clock arrival of an SRAM's registers as the tree stands.
proc registers_arrival { sram } {
  set total 0.0
  foreach register $::registers_of($sram) {
    set total [expr {$total + [clock_arrival [$register getName]/CLK]}]
  }
  return [expr {$total / [llength $::registers_of($sram)]}]
}

# Distance of the leads of a gate's SRAMs from the window. A lead short of the window
# weighs far more than one beyond it, which delay cells can take back.
proc lead_error { srams early_min early_max } {
  set error 0.0
  foreach {sram measured_arrival} $srams {
    set lead [sram_lead $sram [registers_arrival $sram]]
    set error [expr {$error + 100 * max(0.0, $early_min - $lead) + max(0.0, $lead - $early_max)}]
  }
  return $error
}

# SRAMs by gate, with the mean clock arrival of their registers. The lead is judged on
# the mean; the lead over the earliest register is reported for hold.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SRAM_MASTER) } {
    lappend srams $inst
  }
}
set gates {}
array unset earliest_of
array unset ::registers_of
set ::register_clock_pins {}
foreach pin [get_fanout -from [get_ports clk] -trace_arcs all] {
  if { [get_property $pin is_register_clock] && [get_property [get_cells -of_objects $pin] ref_name] ne $::env(SRAM_MASTER) } {
    lappend ::register_clock_pins $pin
  }
}
foreach sram $srams {
  regexp {^([^/.]+)} [$sram getName] -> wrapper
  set total 0.0
  set earliest 1e9
  set registers [sram_registers $block $sram $wrapper]
  set ::registers_of($sram) $registers
  foreach register $registers {
    set arrival [clock_arrival [$register getName]/CLK]
    set total [expr {$total + $arrival}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  set earliest_of($sram) $earliest
  set gate [driver_of [lindex [branch_levels [[$sram findITerm A_CLK] getNet]] end]]
  dict lappend gates $gate $sram [expr {$total / [llength $registers]}]
}

# A gate moved onto a trunk net loads it with the wire to the gate, and every register
# below that net arrives later: three levels up took the latest register from 2.62 to
# 3.12 ns (exp4). A level that delays the latest register by more than 0.02 ns therefore
# weighs as much as a lead short of the window.
dict for {gate measured} $gates {
  # Step 1
  set gate_clock [$gate findITerm CLK]
  set levels [branch_levels [$gate_clock getNet]]
  set best_net [lindex $levels 0]
  set best_error 1e9
  set base_latest [latest_register]
  foreach level $levels {
    # The clock port's own net is left out: a gate there put 338 fF and 0.53 ns of slew on
    # the port once routed (exp4), which the placement estimate did not show.
    if { [llength [$level getBTerms]] > 0 } {
      continue
    }
    $gate_clock disconnect
    $gate_clock connect $level
    estimate_parasitics -placement
    set error [lead_error $measured $early_min $early_max]
    set error [expr {$error + 100 * max(0.0, [latest_register] - $base_latest - 0.02)}]
    if { $error < $best_error - 0.001 } {
      set best_error $error
      set best_net $level
    }
  }
  $gate_clock disconnect
  $gate_clock connect [lindex $levels 0]
  move_pin $gate_clock $best_net
  set gate_level [lsearch $levels $best_net]
  estimate_parasitics -placement

  foreach {sram measured_arrival} $measured {
    set registers_arrival [registers_arrival $sram]
    set name [$sram getName]
    regexp {^([^/.]+)} $name -> wrapper
    set clock_pin [$sram findITerm A_CLK]

    # Step 2
    set lead [sram_lead $sram $registers_arrival]
    set pin_levels [lrange [branch_levels [$clock_pin getNet]] 0 end-1]
    set pin_level 0
    if { $lead < $early_min && [llength $pin_levels] > 1 } {
      set best_net [lindex $pin_levels 0]
      set best_error 1e9
      foreach level $pin_levels {
        $clock_pin disconnect
        $clock_pin connect $level
        estimate_parasitics -placement
        set error [expr {abs([sram_lead $sram $registers_arrival] - $early_aim)}]
        if { $error < $best_error } {
          set best_error $error
          set best_net $level
        }
      }
      $clock_pin disconnect
      $clock_pin connect [lindex $pin_levels 0]
      move_pin $clock_pin $best_net
      set pin_level [lsearch $pin_levels $best_net]
      estimate_parasitics -placement
    }

    # Step 3
    # A lead over the estimated maximum is first trimmed by a smaller cell driving the SRAM's
    # clock pin, where that cell drives the pin alone. Each size step moves the lead by tens
    # of picoseconds, where a delay cell takes 0.13 to 0.19 ns (portrait-2). The largest size
    # that brings the lead under the maximum is kept, and a size 1 cell never, for its slew.
    set delays 0
    set trimmed_to ""
    set lead [sram_lead $sram $registers_arrival]
    set pin_driver [driver_of [$clock_pin getNet]]
    if { $lead > $early_max_estimated && $pin_driver ne "NULL" && [is_tree_cell $pin_driver]
         && [llength [[$clock_pin getNet] getITerms]] == 2 } {
      set original [$pin_driver getMaster]
      regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [$original getName] -> family original_size
      foreach size {16 8 4 2} {
        set master [[ord::get_db] findMaster ${family}_$size]
        if { $size >= $original_size || $master eq "NULL" } {
          continue
        }
        $pin_driver swapMaster $master
        estimate_parasitics -placement
        set lead [sram_lead $sram $registers_arrival]
        if { $lead <= $early_max_estimated } {
          set trimmed_to [$master getName]
          break
        }
      }
      if { $trimmed_to eq "" } {
        $pin_driver swapMaster $original
        estimate_parasitics -placement
        set lead [sram_lead $sram $registers_arrival]
      }
    }
    while { $lead > $early_max_estimated && $delays < 8 } {
      insert_buffer -buffer_cell $::env(SRAM_CLOCK_DELAY_CELL) -load_pins [get_pins $name/A_CLK] \
        -buffer_name ${wrapper}_clock_delay -net_name ${wrapper}_clock_delay
      estimate_parasitics -placement
      set lead [sram_lead $sram $registers_arrival]
      incr delays
    }
    # Step 4
    # A delay cell takes 0.13 to 0.19 ns (portrait-2), about as much as the window's upper
    # part, so it can take a lead from over the estimated maximum to under the minimum. The
    # first cell's input then moves up its branch to the net that brings the lead nearest
    # the aim without passing the estimated maximum, short of the gate's output as in step 2.
    set delay_level 0
    if { $delays > 0 && $lead < $early_min } {
      set delay_input [[driver_of [$clock_pin getNet]] findITerm A]
      for { set cell 1 } { $cell < $delays } { incr cell } {
        set delay_input [[driver_of [$delay_input getNet]] findITerm A]
      }
      set input_levels [lrange [branch_levels [$delay_input getNet]] 0 end-1]
      set best_net [lindex $input_levels 0]
      set best_error [expr {abs($lead - $early_aim)}]
      foreach level [lrange $input_levels 1 end] {
        $delay_input disconnect
        $delay_input connect $level
        estimate_parasitics -placement
        set moved [sram_lead $sram $registers_arrival]
        if { $moved <= $early_max_estimated && abs($moved - $early_aim) < $best_error } {
          set best_error [expr {abs($moved - $early_aim)}]
          set best_net $level
        }
      }
      $delay_input disconnect
      $delay_input connect [lindex $input_levels 0]
      move_pin $delay_input $best_net
      set delay_level [lsearch $input_levels $best_net]
      estimate_parasitics -placement
      set lead [sram_lead $sram $registers_arrival]
    }

    set verdict [expr {$lead >= $early_min && $lead <= $early_max ? "within" : "OUTSIDE"}]
    set least [routed_lead $sram [expr {$earliest_of($sram) - [clock_arrival $name/A_CLK]}]]
    set trim [expr {$trimmed_to eq "" ? "" : ", driver trimmed to $trimmed_to"}]
    puts [format "SRAM clock: %-8s %.3f ns ahead of its registers on average, %.3f of the earliest (gate %d and pin %d levels up, %d delay cells %d levels up%s), %s %.2f to %.2f ns" \
      $wrapper $lead $least $gate_level $pin_level $delays $delay_level $trim $verdict $early_min $early_max]
  }
}

source [file join [file dirname [info script]] weight_clock.tcl]
clock_reading "after the SRAM leads and weight launch"
source [file join [file dirname [info script]] scan_order.tcl]
set ::port_buffers_scan_out 1
source [file join [file dirname [info script]] port_buffers.tcl]

# REPAIR WITH THE TREE
# Setup repair here buffers again. Its buffering step once took the reset fan-out apart and
# left s_axis_tready behind a chain of 33 buffers (route-17), but the reset trees are now
# built and marked dont_touch before the resize stage, so it no longer reaches them. Without
# buffering the repair left up to 58 clock gate enables short (-2.4 ns on reset-4).
repair_timing -setup -hold -skip_last_gasp -repair_tns 100 \
  -hold_margin $::env(HOLD_SLACK_MARGIN)
source [file join [file dirname [info script]] flop_power.tcl]
detailed_placement
check_placement -verbose
report_wns -digits 3
report_tns -digits 2
report_worst_slack -min -digits 3
estimate_parasitics -placement
clock_reading "at the end of the tree stage"
