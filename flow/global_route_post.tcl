# POWER RECOVERY
# After the router's repair, cells off the critical paths go down in size while every path
# keeps POWER_RECOVERY_SETUP_MARGIN_NS of setup slack on the global routes. The margin
# covers most of the slack that extraction takes from the global-route estimate, and the
# routed ECO sizes up the ends that still fall under its setup floor.
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(POWER_RECOVERY_SETUP_MARGIN_NS)
detailed_placement
global_route -end_incremental
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
