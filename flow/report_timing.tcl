# TIMING OF A SAVED STAGE
# Both corners and the given constraints. Wires are estimated from the placement, or
# extracted once the stage is routed.
define_corners slow fast
foreach lib $::env(LAYOUT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LAYOUT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_ODB)
# Propagated clocks once the stage has a tree.
set ::clock_tree_built $::env(LAYOUT_CLOCK_TREE_BUILT)
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_PLATFORM)/setRC.tcl
if { $::env(LAYOUT_ROUTED) } {
  extract_parasitics -ext_model_file $::env(LAYOUT_PLATFORM)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# SUMMARY
# Setup is worst at the slow corner, hold at the fast one; both are loaded.
report_wns -max -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 2
report_worst_slack -min -digits 3
report_tns -min -digits 2
if { $::clock_tree_built } {
  report_clock_latency -digits 3
}

# WORST PATHS BY GROUP
report_checks -corner slow -path_delay max -group_path_count 3 -format end
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 3
report_checks -corner fast -path_delay min -group_path_count 3 -format end
report_checks -corner slow -path_delay min -group_path_count 3 -format end
