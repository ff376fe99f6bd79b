# Functional constraints with the scan controls left free, so that repair in the layout
# also sees the shift paths (hold along the chains, scan_en to every scan flop).
source $::env(CONSTRAINTS_DIR)/lensel_ldp.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# test_mode is static in every mode (0 in func, 1 in shift), and sign-off holds it by case
# analysis. Left free here, it would be timed as a data input into the reset tree.
set_false_path -from [get_ports test_mode]

# The clock tree puts each SRAM clock pin 1.0 to 1.3 ns ahead of the registers that feed
# and capture it. With ideal clocks the lower end is given here, so that repair before the
# tree neither pads the SRAM inputs for hold nor rebuilds the read paths for setup. The tree
# builder builds this latency, and its hook then moves the SRAM gates up the tree to the
# aim: built at 1.15 ns, the tree put the registers 0.2 to 0.3 ns later (trial-2, latest
# register 3.014 ns against 2.703 ns at 1.0 ns).
if { ![info exists ::clock_tree_built] || !$::clock_tree_built } {
  set_clock_latency -1.0 [get_pins */A_CLK]
}
