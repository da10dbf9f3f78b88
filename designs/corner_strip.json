{
  "top": "corner_strip",
  "files": [
    "rtl/strip/corner_strip_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/surface_ram.sv",
    "rtl/strip/strip_queue.sv",
    "rtl/strip/surface_store.sv",
    "rtl/strip/patch_window.sv",
    "rtl/strip/sobel_array.sv",
    "rtl/strip/tensor_accumulator.sv",
    "rtl/strip/harris_score.sv",
    "rtl/strip/corner_strip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "corner_detector_tb",
    "files": [
      "rtl/lib/reset_sync.sv",
      "rtl/lib/region_ram.sv",
      "rtl/top/event_ingress.sv",
      "rtl/top/region_store.sv",
      "rtl/top/event_dispatch.sv",
      "rtl/top/result_merge.sv",
      "rtl/top/event_egress.sv",
      "rtl/top/control_regs.sv",
      "rtl/top/corner_detector.sv",
      "model/corner_model_pkg.sv",
      "tb/readout_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/corner_tests_pkg.sv",
      "tb/corner_detector_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_strip0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=axi_phase",
      "+test=boundaries",
      "+test=backpressure",
      "+test=axi",
      "+test=halo_bank",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=model_cases",
      "+test=stress"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/corner_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/corner_strip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mevents_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}