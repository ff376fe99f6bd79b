# Times the block from its hand-off files alone: netlist, parasitics, constraints and the
# kit's Liberty of one corner.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_CELL)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Recovery and removal count as setup and hold, and clock gates are checked.
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

report_parasitic_annotation
puts "worst_slack setup [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "worst_slack hold [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
report_checks -path_delay max -format full -digits 4
report_checks -path_delay min -format full -digits 4
