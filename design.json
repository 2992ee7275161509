{
  "top": "balkhash_ce",
  "files": [
    "rtl/axi_phase.sv",
    "rtl/axi_registers.sv",
    "rtl/balkhash_ce.sv",
    "rtl/clock_gate.sv",
    "rtl/code_ring.sv",
    "rtl/complex_multiplier.sv",
    "rtl/correlator_bank.sv",
    "rtl/correlator_lane.sv",
    "rtl/covariance_unit.sv",
    "rtl/egress.sv",
    "rtl/ingress.sv",
    "rtl/reconstruction_bank.sv",
    "rtl/reconstruction_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/residual_slice.sv",
    "rtl/result_fifo.sv",
    "rtl/sequencer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_port_arbiter.sv",
    "rtl/tap_power.sv",
    "rtl/threshold_scale.sv",
    "rtl/threshold_unit.sv",
    "rtl/window_divider.sv",
    "rtl/write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.44,
      "target_ns": 7.44
    },
    {
      "port": "axi_clk",
      "period_ns": 14.88,
      "target_ns": 14.88
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "balkhash_ce_tb",
    "files": [
      "tb/balkhash_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=windows",
      "+test=strong_path",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=axi_reset +seed=1",
      "+test=reset_offsets",
      "+test=registers",
      "+test=saturation",
      "+test=framing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tests/model/balkhash_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/balkhash_ce.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
