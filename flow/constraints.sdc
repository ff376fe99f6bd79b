# Functional constraints with the scan controls left free, so that repair in the layout
# also sees the shift paths (hold along the chains, scan_en to every scan flop).
source $::env(CONSTRAINTS_DIR)/lensel_ldp.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# test_mode is static in every mode (0 in func, 1 in shift), and sign-off holds it by case
# analysis. Left free here, it would be timed as a data input into the reset tree.
set_false_path -from [get_ports test_mode]

# The clock tree puts each SRAM clock pin about 1.15 ns ahead of the registers that feed
# and capture it. With ideal clocks that lead is given here, so that repair before the
# tree neither pads the SRAM inputs for hold nor rebuilds the read paths for setup.
if { ![info exists ::clock_tree_built] || !$::clock_tree_built } {
  set_clock_latency -1.15 [get_pins */A_CLK]
}
