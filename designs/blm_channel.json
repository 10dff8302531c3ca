{
  "top": "blm_channel",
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
    "rtl/blm_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "blm_tb",
    "files": [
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
      "rtl/blm_top.sv",
      "tb/blm_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_channel0",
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
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/blm_channel/config.mk",
    "sdc": [
      "constraints/blm_channel_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}