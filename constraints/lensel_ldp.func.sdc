set core_clock_period 9.009
set bus_clock_period 20.0

# FUNCTIONAL MODE
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Clock gates and scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lensel_ldp.common.sdc]
