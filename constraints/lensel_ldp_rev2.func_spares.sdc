# SPARE FLOPS, REVISION 2
# Revision 2 uses both flops of the spare module s2_29 as BUS_ERROR and IRQ_ENABLE[5], behind
# its clock gate, which now opens in function. They are timed like every other bus-side
# register. Every other spare flop holds the value that reset gave it, as in release 1.2.
set_case_analysis 0 [get_pins spare_s1_*_flop*/Q]
set_case_analysis 0 [get_pins spare_s2_0*_flop*/Q]
set_case_analysis 0 [get_pins spare_s2_1*_flop*/Q]
set_case_analysis 0 [get_pins spare_s2_20_flop*/Q]
set_case_analysis 0 [get_pins spare_s2_21_flop*/Q]
set_case_analysis 0 [get_pins spare_s2_22_flop*/Q]
set_case_analysis 0 [get_pins spare_s2_23_flop*/Q]
set_case_analysis 0 [get_pins spare_s2_24_flop*/Q]
set_case_analysis 0 [get_pins spare_s2_25_flop*/Q]
set_case_analysis 0 [get_pins spare_s2_26_flop*/Q]
set_case_analysis 0 [get_pins spare_s2_27_flop*/Q]
set_case_analysis 0 [get_pins spare_s2_28_flop*/Q]
set_case_analysis 0 [get_pins spare_s2_3*_flop*/Q]
set_case_analysis 0 [get_pins spare_s2_4*_flop*/Q]
set_case_analysis 0 [get_pins spare_chan_*_flop*/Q]
set_case_analysis 0 [get_pins spare_regs_*_flop*/Q]
set_case_analysis 0 [get_pins spare_ahb_*_flop*/Q]
set_case_analysis 0 [get_pins spare_handshake_*_flop*/Q]
set_case_analysis 0 [get_pins spare_fifo_*_flop*/Q]
set_case_analysis 0 [get_pins spare_flux_*_flop*/Q]
