# EXTRACTED STAGE AT BOTH CORNERS
define_corners slow fast
foreach lib $::env(LAYOUT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LAYOUT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_PLATFORM)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LAYOUT_SPEF)
}
report_worst_slack -min -digits 4

# ENDS BELOW THE SLACK
set out [open $::env(HOLD_ENDS) w]
foreach corner {fast slow} {
  set paths [find_timing_paths -path_delay min -slack_max $::env(HOLD_ENDS_SLACK) \
    -group_path_count 100000 -endpoint_path_count 1 -corner $corner]
  puts "$corner: [llength $paths] ends"
  foreach path $paths {
    puts $out [format "%s\t%s\t%.4f\t%s" $corner [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}
close $out
