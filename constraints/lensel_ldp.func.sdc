set core_clock_period 8.0
set bus_clock_period 20.0
# The scan ports keep the 2.25 ns of the 111 MHz grade, since the tester's share does not
# shrink with the core clock.
set core_scan_budget 2.25
set bus_scan_budget 5.0

# FUNCTIONAL MODE
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Clock gates and scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lensel_ldp.common.sdc]
