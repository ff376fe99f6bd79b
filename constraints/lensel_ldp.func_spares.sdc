# SPARE FLOPS
# In the functional mode every spare clock gate stays shut (its enable on scan_en, its test
# enable tied low), so each spare flop holds the value that reset gave it. Its output reaches
# only the scan input of the next flop on its chain, which would otherwise read as an
# endpoint without a launching clock.
set_case_analysis 0 [get_pins spare_*_flop*/Q]
