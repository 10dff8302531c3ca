{
  "top": "blm_top",
  "files": [
    "rtl/blm_pkg.sv",
    "rtl/blm_sram_512x32.sv",
    "rtl/blm_clock_gate.sv",
    "rtl/blm_sample_input.sv",
    "rtl/blm_baseline.sv",
    "rtl/blm_slot_integrator.sv",
    "rtl/blm_tail_multiplier.sv",
    "rtl/blm_deconvolver.sv",
    "rtl/blm_bank.sv",
    "rtl/blm_channel_readout.sv",
    "rtl/blm_channel_registers.sv",
    "rtl/blm_channel.sv",
    "rtl/blm_reset_sync.sv",
    "rtl/blm_sram_512x16.sv",
    "rtl/blm_sram_512x64.sv",
    "rtl/blm_sample_fanout.sv",
    "rtl/blm_slot_timer.sv",
    "rtl/blm_turn_history.sv",
    "rtl/blm_running_sums.sv",
    "rtl/blm_readout.sv",
    "rtl/blm_axi_slave.sv",
    "rtl/blm_registers.sv",
    "rtl/blm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_axi",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "blm_tb",
    "files": [
      "tb/blm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload_readout.hex",
      "tests/cases/workload_turn_sums.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_crossing",
      "+test=fill_and_length",
      "+test=enable_disable",
      "+test=markers",
      "+test=readout_stall",
      "+test=invalid_samples",
      "+test=registers",
      "+test=turn_edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/blm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "blm_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/blm_top/config.mk",
    "sdc": [
      "constraints/blm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": 3.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}