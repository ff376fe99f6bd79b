# Functional mode of the flow's constraints, for the timing reports between stages.
source $::env(CONSTRAINTS_DIR)/../flow/constraints.sdc
set_case_analysis 0 [get_ports {scan_en test_mode}]
