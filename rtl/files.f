rtl/ldp_pkg.sv
rtl/ldp_sync.sv
rtl/ldp_reset_sync.sv
rtl/ldp_clock_gate.sv
rtl/ldp_sram.sv
rtl/ldp_ahb_slave.sv
rtl/ldp_core_regs.sv
rtl/ldp_core_pipe.sv
rtl/ldp_weighted_sum.sv
rtl/ldp_divider.sv
rtl/ldp_result_fifo.sv
rtl/ldp_flux.sv
rtl/lensel_ldp.sv
