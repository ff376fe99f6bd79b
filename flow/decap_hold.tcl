source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
if { $::env(WIRE_MODEL_TCL) ne "" } {
  source $::env(WIRE_MODEL_TCL)
}
estimate_parasitics -global_routing

set paths [find_timing_paths -path_delay min -slack_max $::env(DECAP_HOLD_SLACK_NS) \
  -group_path_count 1000000 -endpoint_path_count 1]
set out [open $::env(DECAP_HOLD_FILE) w]
foreach path $paths {
  set pin [sta::sta_to_db_pin [$path pin]]
  if { $pin ne "NULL" } {
    set box [[$pin getInst] getBBox]
    puts $out "[$box xMin] [$box yMin] [$path slack]"
  }
}
close $out
