rtl/ldp_pkg.sv
rtl/ldp_pipe_pkg.sv
rtl/ldp_carry_select.sv
rtl/ldp_sync.sv
rtl/ldp_reset_sync.sv
rtl/ldp_clock_gate.sv
rtl/ldp_sram.sv
rtl/ldp_ahb_slave.sv
rtl/ldp_core_regs.sv
rtl/ldp_stream_in.sv
rtl/ldp_buffer_ctrl.sv
rtl/ldp_scheduler.sv
rtl/ldp_window.sv
rtl/ldp_lane.sv
rtl/ldp_mean_lane.sv
rtl/ldp_correlator.sv
rtl/ldp_link.sv
rtl/ldp_update_slice.sv
rtl/ldp_update.sv
rtl/ldp_bundle.sv
rtl/ldp_core_pipe.sv
rtl/ldp_weighted_sum.sv
rtl/ldp_divider.sv
rtl/ldp_result_fifo.sv
rtl/ldp_flux.sv
rtl/lensel_ldp.sv
