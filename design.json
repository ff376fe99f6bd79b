{
  "top": "lensel_ldp",
  "files": [
    "rtl/ldp_pkg.sv",
    "rtl/ldp_pipe_pkg.sv",
    "rtl/ldp_carry_select.sv",
    "rtl/ldp_sync.sv",
    "rtl/ldp_reset_sync.sv",
    "rtl/ldp_clock_gate.sv",
    "rtl/ldp_sram.sv",
    "rtl/ldp_ahb_slave.sv",
    "rtl/ldp_core_regs.sv",
    "rtl/ldp_stream_in.sv",
    "rtl/ldp_buffer_ctrl.sv",
    "rtl/ldp_scheduler.sv",
    "rtl/ldp_window.sv",
    "rtl/ldp_lane.sv",
    "rtl/ldp_mean_lane.sv",
    "rtl/ldp_correlator.sv",
    "rtl/ldp_link.sv",
    "rtl/ldp_update_slice.sv",
    "rtl/ldp_update.sv",
    "rtl/ldp_bundle.sv",
    "rtl/ldp_core_pipe.sv",
    "rtl/ldp_weighted_sum.sv",
    "rtl/ldp_divider.sv",
    "rtl/ldp_result_fifo.sv",
    "rtl/ldp_flux.sv",
    "rtl/lensel_ldp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldp_tb",
    "files": [
      "tb/ldp_tb_pkg.sv",
      "tb/ldp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_vectors.stim",
      "tests/cases/model_vectors_8.steps",
      "tests/cases/model_vectors_8.expect",
      "tests/cases/model_vectors_28.steps",
      "tests/cases/model_vectors_28.expect",
      "tests/cases/model_vectors_30.steps",
      "tests/cases/model_vectors_30.expect"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=half_rate",
      "+test=idle",
      "+test=registers",
      "+test=line_errors",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=both_resets",
      "+test=clear_during_pass",
      "+test=random +seed=1",
      "+test=model_vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldp_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lensel_ldp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
