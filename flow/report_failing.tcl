# FAILING ENDPOINTS OF A SAVED STAGE
# Every setup endpoint below LAYOUT_SLACK_LIMIT with the start of its worst path, one line
# each, for sorting the misses into classes.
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
  estimate_parasitics -placement
}

set limit $::env(LAYOUT_SLACK_LIMIT)
set handle [open $::env(LAYOUT_FAILING) w]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
  puts $handle [format "%s\t%s\t%s" [sta::format_time [$path slack] 3] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $handle
