{
  "top": "adm_pipe",
  "files": [
    "rtl/adm_clock_gate.sv",
    "rtl/adm_mem_rf32x46.sv",
    "rtl/adm_mem_rf64x64.sv",
    "rtl/adm_mem_sp128x64.sv",
    "rtl/adm_mem_sp256x32.sv",
    "rtl/adm_cnt_field.sv",
    "rtl/adm_cnt_fit.sv",
    "rtl/adm_dyn_limit.sv",
    "rtl/adm_credit_queue.sv",
    "rtl/adm_cnt_engine.sv",
    "rtl/adm_ing_view.sv",
    "rtl/adm_egr_view.sv",
    "rtl/adm_fifo.sv",
    "rtl/adm_pipe_reset.sv",
    "rtl/adm_desc_intake.sv",
    "rtl/adm_config.sv",
    "rtl/adm_tracker.sv",
    "rtl/adm_release.sv",
    "rtl/adm_xbar_out.sv",
    "rtl/adm_xbar_in.sv",
    "rtl/adm_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_g0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_g1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_g2",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_g3",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "adm_tb",
    "files": [
      "rtl/adm_reset_pipe.sv",
      "rtl/adm_test_clock.sv",
      "rtl/adm_thru_bus.sv",
      "rtl/adm_pool_sum.sv",
      "rtl/adm_xbar_buffer.sv",
      "rtl/adm_xbar_plane.sv",
      "rtl/adm_xbar_answer.sv",
      "rtl/adm_top.sv",
      "tb/adm_ref_model.sv",
      "tb/adm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=classes",
      "+test=contention",
      "+test=config",
      "+test=saturation",
      "+test=pool",
      "+test=bypass",
      "+test=backpressure",
      "+test=reset",
      "+test=rules",
      "+test=test_mode",
      "+test=random"
    ],
    "instance": "dut.u_pipe0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/adm_ref_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/adm_pipe/config.mk",
    "sdc": [
      "sdc/adm_pipe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_milli",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
