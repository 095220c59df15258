{
  "top": "karlo_tfm",
  "files": [
    "build/karlo_tfm_eco/src/rtl/common/bit_sync.sv",
    "build/karlo_tfm_eco/src/rtl/common/reset_sync.sv",
    "build/karlo_tfm_eco/src/rtl/common/clock_gate.sv",
    "build/karlo_tfm_eco/src/rtl/common/sram_256x16.sv",
    "build/karlo_tfm_eco/src/rtl/common/sram_256x32.sv",
    "build/karlo_tfm_eco/src/rtl/common/sram_256x64.sv",
    "build/karlo_tfm_eco/src/rtl/common/march_engine.sv",
    "build/karlo_tfm_eco/src/rtl/lane/harmonic_phase.sv",
    "build/karlo_tfm_eco/src/rtl/lane/bin_power.sv",
    "build/karlo_tfm_eco/src/rtl/lane/goertzel_datapath.sv",
    "build/karlo_tfm_eco/src/rtl/lane/comb_fit.sv",
    "build/karlo_tfm_eco/src/rtl/lane/thickness_divider.sv",
    "build/karlo_tfm_eco/src/rtl/lane/gate_buffer.sv",
    "build/karlo_tfm_eco/src/rtl/lane/tracker.sv",
    "build/karlo_tfm_eco/src/rtl/lane/lane_bist.sv",
    "build/karlo_tfm_eco/src/rtl/lane/lane_sequencer.sv",
    "build/karlo_tfm_eco/src/rtl/lane/fit_lane.sv",
    "build/karlo_tfm_eco/src/rtl/top/apb_interface.sv",
    "build/karlo_tfm_eco/src/rtl/top/core_registers.sv",
    "build/karlo_tfm_eco/src/rtl/top/window_unit.sv",
    "build/karlo_tfm_eco/src/rtl/top/dealer.sv",
    "build/karlo_tfm_eco/src/rtl/top/cosine_server.sv",
    "build/karlo_tfm_eco/src/rtl/top/order_fifo.sv",
    "build/karlo_tfm_eco/src/rtl/top/result_collector.sv",
    "build/karlo_tfm_eco/src/rtl/top/top_bist.sv",
    "build/karlo_tfm_eco/src/rtl/top/clock_reset.sv",
    "build/karlo_tfm_eco/src/rtl/top/karlo_tfm.sv"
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
      "build/karlo_tfm_eco/src/tb/karlo_tfm_tb.sv"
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
      "+test=frames"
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
