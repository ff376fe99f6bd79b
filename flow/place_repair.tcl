# SETUP REPAIR AT PLACEMENT
# The stock flow repairs setup only after the clock tree. Here the placed netlist is
# repaired at the slow corner with ideal clocks first, so the tree starts from short paths.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 100
report_wns -digits 3
report_tns -digits 2
