set core_clock_period 40.0
set bus_clock_period 40.0
# A quarter of the shift period is left to the tester.
set core_scan_budget 10.0
set bus_scan_budget 10.0

# SCAN SHIFT MODE
# The reset synchronizers are bypassed and the SRAMs held off while the tester owns the design.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] lensel_ldp.common.sdc]
