# CONGESTION OF A SAVED STAGE
# A trial global route with the flow's layer settings; the database is not written.
read_db $::env(LAYOUT_ODB)
source $::env(DESIGN_DIR)/route_layers.tcl
global_route -congestion_report_file $::env(LAYOUT_CONGESTION) -allow_congestion -verbose
