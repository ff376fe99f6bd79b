# DESIGN AND EXTRACTED WIRES
define_corners slow fast
foreach lib $::env(LAYOUT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LAYOUT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_ODB)

# The flow's constraints are read again here, with the tree built, in place of 5_route.sdc.
# That copy froze the port budgets at the tree stage's clock arrivals and lost the derates,
# so hold at scan_in[0] read 0.02 ns better than at sign-off. Read again, they time both
# modes' paths as the sign-off's func and shift constraints do.
set flow_dir [file dirname [file normalize [info script]]]
if { ![info exists ::env(CONSTRAINTS_DIR)] } {
  set ::env(CONSTRAINTS_DIR) [file join [file dirname $flow_dir] constraints]
}
set ::clock_tree_built 1
source $::env(LAYOUT_PLATFORM)/setRC.tcl

# Each corner gets the sign-off's own extraction of this database, with its capacitance
# scaling. The flow's extraction, with vias of almost no resistance, read the worst hold
# path of route-20 0.074 ns higher.
read_spef -corner slow $::env(LAYOUT_SPEF_SLOW)
read_spef -corner fast $::env(LAYOUT_SPEF_FAST)

# The port budgets count from the register whose clock arrives nearest the mean
# (at_mean_arrival), chosen when the constraints are read. Read before the parasitics, the
# choice went by wires of no length: the hold from the m_axis_tready input to the result
# FIFO's valid register read +0.137 ns where the sign-off, which chooses on its extraction
# one corner at a time, read +0.028 ns. Read after them it reads +0.015 ns.
read_sdc [file join $flow_dir constraints.sdc]
set hold_margin $::env(LAYOUT_ECO_HOLD_MARGIN)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_capacitance -max_slew -violators

# FILL CELLS OUT
# Only the masters of FILL_CELLS are taken out. The kit's decap cells have the same LEF
# class as its fill cells, and remove_fillers would take them too.
set block [ord::get_db_block]
set fill_removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(FILL_CELLS) } {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "Routed ECO: $fill_removed fill cells removed"

# Decap, other spacer cells and the spare cells stay where they are while the new cells
# are placed.
proc is_spare { name } {
  return [string match spare_* $name]
}

set locked {}
foreach inst [$block getInsts] {
  set held [expr {[[$inst getMaster] getType] eq "CORE_SPACER" || [is_spare [$inst getName]]}]
  if { $held && [$inst getPlacementStatus] ne "LOCKED" } {
    dict set locked [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
puts "Routed ECO: [dict size $locked] decap and spare cells locked"

array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# LOADS OVER THE LIMITS
# Cells that these repairs push aside keep their pins but lose their wires, and are routed
# again together with the new nets.
global_route -start_incremental
repair_design -cap_margin 10 -slew_margin 10

# SETUP BY SIZING
# Ends under the setup floor on the sign-off's extraction have their cells sized up, with
# no new buffers and no moves, so that the hold steps below start from the floor they keep.
# The placement-stage repairs judged these paths on estimated wires, and the multiplier
# products of the weighted sum ended 0.06 ns under the floor on the extraction.
set setup_floor $::env(LAYOUT_ECO_SETUP_FLOOR)
repair_timing -setup -setup_margin $setup_floor -sequence size -skip_last_gasp -repair_tns 100
report_worst_slack -max -digits 3

# HOLD CELLS
# Hold is mended by the steps below rather than by repair_timing -hold, which put chains of
# buf_1 in front of 861 ends on route-14 where 311 were short. Each short end gets one cell,
# sized up through these masters in turn (about 0.04, 0.09, 0.13 and 0.25 ns at the fast corner).
set delay_steps {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set most_cells_per_end 3

# Rerouting and the final extraction moved untouched ends by up to 0.01 ns. Ends are
# therefore taken from 0.008 ns above the margin and padded to 0.01 ns above it, and an
# earlier cell is taken out where 0.012 ns above the margin remains without it, just over
# the aim, so that no end loses a cell that the next pass would put back.
set hold_pick [expr {$hold_margin + 0.008}]
set hold_aim [expr {$hold_margin + 0.01}]
set hold_keep [expr {$hold_margin + 0.012}]

# Scan data pins can get a margin of their own. Their only paths are shift paths, where the
# stitch joins a register to its neighbour with nothing but the wire between them, and a
# cell in front of the pin delays no functional path.
set scan_margin $::env(LAYOUT_ECO_SCAN_HOLD_MARGIN)

proc end_margin { pin } {
  if { [get_property $pin lib_pin_name] eq "SCD" } {
    return $::scan_margin
  }
  return $::hold_margin
}

# Pick, aim and keep levels above a margin, as above
proc levels_of { margin } {
  if { $margin == $::hold_margin } {
    return [list $::hold_pick $::hold_aim $::hold_keep]
  }
  return [list [expr {$margin + 0.008}] [expr {$margin + 0.01}] [expr {$margin + 0.012}]]
}

# Margin of the ends behind a cell in front of one or more pins
proc cell_margin { inst } {
  set net [[$inst findITerm X] getNet]
  if { $net eq "NULL" } {
    return $::hold_margin
  }
  set margin $::hold_margin
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD" } {
      set margin [expr {max($margin, $::scan_margin)}]
    }
  }
  return $margin
}

# A step that leaves less setup than the floor at the slow corner is taken back.

proc is_hold_cell { name } {
  return [regexp {^(eco_)?hold\d+$} $name]
}

# A pin can lie on paths of several groups (a register's and a clock gate's), each with a
# worst path of its own, so the worst of them is taken.
proc worst_path { paths } {
  set worst [lindex $paths 0]
  foreach path $paths {
    if { [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  return $worst
}

proc hold_slack { pin } {
  return [get_property [worst_path [find_timing_paths -to $pin -path_delay min]] slack]
}

proc hold_slack_through { cell } {
  set paths [find_timing_paths -through [get_pins [get_full_name $cell]/X] -path_delay min]
  if { $paths eq "" } {
    return -1e9
  }
  return [get_property [worst_path $paths] slack]
}

proc setup_slack_through { cell } {
  set paths [find_timing_paths -through [get_pins [get_full_name $cell]/X] -path_delay max]
  if { $paths eq "" } {
    return 1e9
  }
  return [get_property [worst_path $paths] slack]
}

# Worst hold slack over both corners that the paths through a cell would keep without it.
proc hold_slack_without { cell } {
  set name [get_full_name $cell]
  set worst 1e9
  foreach corner {slow fast} {
    set path [find_timing_paths -through [get_pins $name/X] -path_delay min -corner $corner]
    if { $path eq "" } {
      return -1e9
    }
    set path [worst_path $path]
    set arrivals {}
    foreach point [get_property $path points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    if { ![dict exists $arrivals $name/A] } {
      return -1e9
    }
    set delay [expr {[dict get $arrivals $name/X] - [dict get $arrivals $name/A]}]
    set worst [expr {min($worst, [get_property $path slack] - $delay)}]
  }
  return $worst
}

proc driver_cell { pin } {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc step_up { master } {
  set index [lsearch -exact $::delay_steps $master]
  if { $index < 0 } {
    return [lindex $::delay_steps 1]
  }
  return [lindex $::delay_steps [expr {$index + 1}]]
}

proc step_down { master } {
  set index [lsearch -exact $::delay_steps $master]
  if { $index <= 0 } {
    return ""
  }
  return [lindex $::delay_steps [expr {$index - 1}]]
}

proc insert_hold_cell { pin } {
  set port [get_ports -quiet [get_full_name $pin]]
  if { $port ne "" } {
    # A port buffer is dont_touch (flow/port_buffers.tcl), and the resizer refuses to buffer
    # either side of it. The cell goes in front of it, with dont_touch lifted for the step.
    set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]]
    if { ![$driver isDoNotTouch] } {
      return [insert_buffer -buffer_cell [lindex $::delay_steps 0] -net [get_nets -of_objects $port] \
        -buffer_name eco_hold -net_name eco_hold_net]
    }
    set box [$driver getBBox]
    $driver setDoNotTouch 0
    set cell [insert_buffer -buffer_cell [lindex $::delay_steps 0] -load_pins [get_pins [$driver getName]/A] \
      -buffer_name eco_hold -net_name eco_hold_net \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]]
    $driver setDoNotTouch 1
    return $cell
  }
  # A cell in front of an SRAM goes to its pin. Put at the middle of the macro, it was
  # legalized up to 256 um away, and its wire broke the pin's slew limit.
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { [[$inst getMaster] isBlock] } {
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  } else {
    set box [$inst getBBox]
  }
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [insert_buffer -buffer_cell [lindex $::delay_steps 0] -load_pins $pin \
    -buffer_name eco_hold -net_name eco_hold_net -location [list $x $y]]
}

# The nets on both sides are kept by name, since the removal leaves one of them with wires
# that no longer reach its pins.
proc remove_hold_cells { names } {
  foreach name $names {
    set inst [$::block findInst $name]
    foreach pin {A X} {
      lappend ::joined_nets [[[$inst findITerm $pin] getNet] getName]
    }
  }
  remove_buffers [get_cells $names]
}

# Ends whose hold slack is at or under their own margin (level 0) or pick (level 1)
proc ends_below { level } {
  set limits [list $::hold_margin $::scan_margin]
  if { $level == 1 } {
    set limits [list [lindex [levels_of $::hold_margin] 0] [lindex [levels_of $::scan_margin] 0]]
  }
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max [tcl::mathfunc::max {*}$limits] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set margin [end_margin $pin]
    set limit [expr {$level == 1 ? [lindex [levels_of $margin] 0] : $margin}]
    if { [get_property $path slack] <= $limit } {
      dict set ends [get_full_name $pin] $pin
    }
  }
  return $ends
}

proc sorted_insts { block } {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]]
}

set joined_nets {}
puts [format "Routed ECO: %d ends below the hold margin of %.3f ns (scan data pins %.3f ns) before the ECO" \
  [dict size [ends_below 0]] $hold_margin $scan_margin]

# CHAINS OF EARLIER HOLD CELLS
# A hold cell whose only load is another hold cell heads a chain. The rest of the chain
# goes, and the head is sized up below like any other cell in front of a short end.
set chain_cells_removed 0
set next_in_chain {}
set inside_chain {}
foreach inst [sorted_insts $block] {
  if { ![is_hold_cell [$inst getName]] } {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
  if { [llength $loads] == 1 && [is_hold_cell [[[lindex $loads 0] getInst] getName]] } {
    dict set next_in_chain [$inst getName] [[[lindex $loads 0] getInst] getName]
    dict set inside_chain [[[lindex $loads 0] getInst] getName] 1
  }
}
foreach head [dict keys $next_in_chain] {
  if { [dict exists $inside_chain $head] } {
    continue
  }
  set tail {}
  set cell $head
  while { [dict exists $next_in_chain $cell] } {
    set cell [dict get $next_in_chain $cell]
    lappend tail $cell
  }
  remove_hold_cells $tail
  incr chain_cells_removed [llength $tail]
  puts "Hold chain: $head and [llength $tail] more, [llength $tail] removed"
}

# EARLIER CELLS NOT NEEDED
# Repair before routing padded ends on estimated wires. A hold cell goes where its paths keep
# enough slack without it, and a delay cell is sized down while they keep it. Only the first
# round takes cells out: later ones only add, so that the rounds converge.
set eco_round $::env(LAYOUT_ECO_ROUND)
set unneeded_removed 0
set sized_down 0
foreach inst [sorted_insts $block] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { $eco_round > 1 || [is_spare $name] } {
    continue
  }
  if { ![is_hold_cell $name] && ![string match sg13g2_dlygate* $master] } {
    continue
  }
  # Spare delay cells are dont_touch and keep their size.
  if { [$inst isDoNotTouch] } {
    continue
  }
  set cell [get_cells $name]
  set keep [lindex [levels_of [cell_margin $inst]] 2]
  if { [is_hold_cell $name] && [hold_slack_without $cell] >= $keep } {
    remove_hold_cells [list $name]
    incr unneeded_removed
    continue
  }
  while { [set smaller [step_down $master]] ne "" } {
    replace_cell $name $smaller
    if { [hold_slack_through $cell] < $keep } {
      replace_cell $name $master
      break
    }
    set master $smaller
    incr sized_down
  }
}
puts [format "Routed ECO: %d earlier hold cells removed, %d size steps down" $unneeded_removed $sized_down]

# ONE CELL PER SHORT END
# A cell in front of one load also speeds up the driver for its other loads, so the ends
# are taken up again until none is left below the pick.
set inserted 0
set resized 0
set left_short {}
for { set pass 1 } { $pass <= 3 } { incr pass } {
  set short_ends [ends_below 1]
  puts [format "Routed ECO: pass %d, %d ends below %.3f ns (scan data pins %.3f ns)" $pass [dict size $short_ends] \
    $hold_pick [lindex [levels_of $scan_margin] 0]]
  if { [dict size $short_ends] == 0 } {
    break
  }
  set left_short {}
  foreach name [lsort [dict keys $short_ends]] {
    set pin [dict get $short_ends $name]
    set start [hold_slack $pin]
    set margin [end_margin $pin]
    lassign [levels_of $margin] pick aim
    if { $start >= $pick } {
      continue
    }
    set cell [driver_cell $pin]
    set cells 0
    if { $cell eq "" || ![is_hold_cell [get_full_name $cell]] } {
      set cell [insert_hold_cell $pin]
      incr inserted
      incr cells
      if { [setup_slack_through $cell] < $setup_floor } {
        remove_hold_cells [list [get_full_name $cell]]
        incr inserted -1
        lappend left_short $name
        puts [format "Hold end: %s %.3f ns, no cell, setup below the floor" $name $start]
        continue
      }
    }
    while { [hold_slack $pin] < $aim } {
      set master [get_property $cell ref_name]
      set step [step_up $master]
      if { $step eq "" } {
        if { $cells + 1 >= $most_cells_per_end } {
          break
        }
        set cell [insert_hold_cell $pin]
        incr inserted
        incr cells
        continue
      }
      replace_cell [get_full_name $cell] $step
      if { [setup_slack_through $cell] < $setup_floor } {
        replace_cell [get_full_name $cell] $master
        break
      }
      incr resized
    }
    set end [hold_slack $pin]
    if { $end < $margin } {
      lappend left_short $name
    }
    puts [format "Hold end: %s %.3f to %.3f ns, %s %s" $name $start $end \
      [get_full_name $cell] [get_property $cell ref_name]]
  }
  if { [llength $left_short] > 0 } {
    break
  }
}
puts [format "Routed ECO: %d hold cells inserted, %d size steps up, %d chain cells removed" \
  $inserted $resized $chain_cells_removed]
puts [format "Routed ECO: %d ends left below the hold margin %s" [llength $left_short] $left_short]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# LOADS AFTER THE HOLD STEPS
# Taking out a chain of earlier hold cells can leave a small repair buffer on the whole wire
# to an SRAM pin (0.74 ns of slew into u_hist1 A_DIN[6] against 0.60 in integ-6), so the
# loads are repaired once more.
repair_design -cap_margin 10 -slew_margin 10
report_check_types -max_capacitance -max_slew -violators
report_worst_slack -min -digits 3
detailed_placement
check_placement -verbose
dict for {name status} $locked {
  [$block findInst $name] setPlacementStatus $status
}

# NETS TO ROUTE AGAIN
set changed 0
set touched {}
foreach name $joined_nets {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if { [info exists before($name)] && $before($name) eq $now } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}

# The detailed router now and then takes a clock net far round: a leaf net of update slice
# 11 ran 1,872 um for 443 um between its pins (integ-12), its registers' clock slew reached
# 275 ps at the typical corner and the latest register 2.858 ns. A clock net routed longer
# than twice the spread of its pins and 100 um is routed again. One of its pins is taken off
# and put back, so that the global router also takes it as changed.
set detoured 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]] } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if { [llength $xs] < 2 } {
    continue
  }
  set spread [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set length [ord::dbu_to_microns [[$net getWire] getLength]]
  if { $length > 2 * $spread + 100 } {
    puts [format "Clock detour: %s routed %.0f um for %.0f um between its pins, routed again" \
      [$net getName] $length $spread]
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] $net
    incr detoured
  }
}

foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts [format "Routed ECO: %d cells new, moved or resized, %d nets routed again, %d clock nets for a detour" \
  $changed [dict size $touched] $detoured]
global_route -end_incremental

# ROUTE AND FILL AGAIN
detailed_route -output_drc $::env(LAYOUT_ECO_DRC) -droute_end_iter 64 -verbose 1
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(LAYOUT_ECO_ODB)
