{
  "top": "karlo_tfm",
  "files": [
    "rtl/common/bit_sync.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x16.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/march_engine.sv",
    "rtl/lane/harmonic_phase.sv",
    "rtl/lane/bin_power.sv",
    "rtl/lane/goertzel_datapath.sv",
    "rtl/lane/comb_fit.sv",
    "rtl/lane/thickness_divider.sv",
    "rtl/lane/gate_buffer.sv",
    "rtl/lane/tracker.sv",
    "rtl/lane/lane_bist.sv",
    "rtl/lane/lane_sequencer.sv",
    "rtl/lane/fit_lane.sv",
    "rtl/top/apb_interface.sv",
    "rtl/top/core_registers.sv",
    "rtl/top/window_unit.sv",
    "rtl/top/dealer.sv",
    "rtl/top/cosine_server.sv",
    "rtl/top/order_fifo.sv",
    "rtl/top/result_collector.sv",
    "rtl/top/top_bist.sv",
    "rtl/top/clock_reset.sv",
    "rtl/top/karlo_tfm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.35,
      "target_ns": 7.35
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
      "tb/karlo_tfm_tb.sv"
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
