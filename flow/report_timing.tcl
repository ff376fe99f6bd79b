# TIMING OF A SAVED STAGE
# One corner and one set of constraints a session, as the sign-off times them. Wires are
# estimated from the placement, or extracted once the stage is routed.
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
# Propagated clocks once the stage has a tree.
set ::clock_tree_built $::env(LAYOUT_CLOCK_TREE_BUILT)
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_PLATFORM)/setRC.tcl

# The extraction reaches the timer only through a SPEF. Timed straight after
# extract_parasitics, every wire counts as zero (STA-9772), which halves the clock
# arrivals and takes the SRAM clock lead with them.
if { $::env(LAYOUT_ROUTED) } {
  extract_parasitics -ext_model_file $::env(LAYOUT_PLATFORM)/rcx_patterns.rules
  write_spef $::env(LAYOUT_SPEF)
  read_spef $::env(LAYOUT_SPEF)
} else {
  estimate_parasitics -placement
}

# SUMMARY
report_wns -max -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 2
report_worst_slack -min -digits 3
report_tns -min -digits 2
if { $::clock_tree_built } {
  report_clock_latency -digits 3
}

# WORST PATHS BY GROUP
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3

# PATHS THROUGH CHANGED NETS
# For a metal change, the worst path through each net of the list, one line each.
if { [info exists ::env(LAYOUT_THROUGH_NETS)] && $::env(LAYOUT_THROUGH_NETS) ne "" } {
  set handle [open $::env(LAYOUT_THROUGH_NETS)]
  set through [split [string trim [read $handle]] "\n"]
  close $handle
  foreach name $through {
    set net [get_nets -quiet $name]
    if { $net eq "" } {
      puts "Through $name: no such net"
      continue
    }
    foreach kind {max min} {
      set ends [find_timing_paths -through $net -path_delay $kind]
      if { [llength $ends] == 0 } {
        puts "Through $name $kind: no path"
        continue
      }
      set path [lindex $ends 0]
      puts [format "Through %s %s: slack %s ns to %s" $name $kind [sta::format_time [$path slack] 3] [get_full_name [$path pin]]]
    }
  }
}
