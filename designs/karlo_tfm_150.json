{
  "top": "karlo_tfm",
  "files": [
    "build/grade/src/rtl/common/bit_sync.sv",
    "build/grade/src/rtl/common/reset_sync.sv",
    "build/grade/src/rtl/common/clock_gate.sv",
    "build/grade/src/rtl/common/sram_256x16.sv",
    "build/grade/src/rtl/common/sram_256x32.sv",
    "build/grade/src/rtl/common/sram_256x64.sv",
    "build/grade/src/rtl/common/march_engine.sv",
    "build/grade/src/rtl/lane/harmonic_phase.sv",
    "build/grade/src/rtl/lane/bin_power.sv",
    "build/grade/src/rtl/lane/goertzel_datapath.sv",
    "build/grade/src/rtl/lane/comb_fit.sv",
    "build/grade/src/rtl/lane/thickness_divider.sv",
    "build/grade/src/rtl/lane/gate_buffer.sv",
    "build/grade/src/rtl/lane/tracker.sv",
    "build/grade/src/rtl/lane/lane_bist.sv",
    "build/grade/src/rtl/lane/lane_sequencer.sv",
    "build/grade/src/rtl/lane/fit_lane.sv",
    "build/grade/src/rtl/top/apb_interface.sv",
    "build/grade/src/rtl/top/core_registers.sv",
    "build/grade/src/rtl/top/window_unit.sv",
    "build/grade/src/rtl/top/dealer.sv",
    "build/grade/src/rtl/top/cosine_server.sv",
    "build/grade/src/rtl/top/order_fifo.sv",
    "build/grade/src/rtl/top/result_collector.sv",
    "build/grade/src/rtl/top/top_bist.sv",
    "build/grade/src/rtl/top/clock_reset.sv",
    "build/grade/src/rtl/top/karlo_tfm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.66,
      "target_ns": 6.66
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "karlo_tfm_tb",
    "files": [
      "build/grade/src/tb/karlo_tfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=mbist",
      "+test=registers",
      "+test=backpressure",
      "+test=malformed",
      "+test=tracking",
      "+test=enables",
      "+test=resets +seed=3",
      "+test=frames",
      "+test=search"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/karlo_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "fit_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/karlo_tfm/config.mk",
    "sdc": [
      "constraints/karlo_tfm/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
