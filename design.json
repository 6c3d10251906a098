{
  "top": "ame",
  "files": [
    "rtl/ame_clock_gate.sv",
    "rtl/ame_sync.sv",
    "rtl/ame_reset.sv",
    "rtl/ame_sram_256x128.sv",
    "rtl/ame_sram_256x32.sv",
    "rtl/ame_passthru.sv",
    "rtl/ame_ring_node.sv",
    "rtl/ame_ring_send.sv",
    "rtl/ame_ring.sv",
    "rtl/ame_cfg.sv",
    "rtl/ame_input_queue.sv",
    "rtl/ame_input_window.sv",
    "rtl/ame_input_source.sv",
    "rtl/ame_input.sv",
    "rtl/ame_mem.sv",
    "rtl/ame_result.sv",
    "rtl/ame_search_lane.sv",
    "rtl/ame_search_align.sv",
    "rtl/ame_search_rowbank.sv",
    "rtl/ame_search_min.sv",
    "rtl/ame_search.sv",
    "rtl/ame_fit_context.sv",
    "rtl/ame_fit_sched.sv",
    "rtl/ame_fit_loader.sv",
    "rtl/ame_fit_regfile.sv",
    "rtl/ame_fit_sums.sv",
    "rtl/ame_fit_solver.sv",
    "rtl/ame_fit_residual.sv",
    "rtl/ame_fit_divider.sv",
    "rtl/ame_fit_vectors.sv",
    "rtl/ame_fit_queue.sv",
    "rtl/ame_fit.sv",
    "rtl/ame_warp_vector.sv",
    "rtl/ame_warp_fetch.sv",
    "rtl/ame_warp_sad.sv",
    "rtl/ame_warp_record.sv",
    "rtl/ame_warp.sv",
    "rtl/ame.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ame_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/ame_tb_pkg.sv",
      "tb/ame_tb_passthru.sv",
      "tb/ame_tb_ring.sv",
      "tb/ame_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=2 +ring_period_ns=3.98 +ring_phase_ns=0.731",
      "+test=edge +seed=3",
      "+test=outliers",
      "+test=backpressure +seed=5 +ring_period_ns=4.03",
      "+test=config +seed=6",
      "+test=reset_clk +seed=7",
      "+test=reset_ring +seed=8 +ring_period_ns=3.97",
      "+test=reset_min +seed=9",
      "+test=passthru_ring +seed=10 +ring_period_ns=4.02 +ring_phase_ns=2.913",
      "+test=hold +seed=11",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ame_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ame_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
