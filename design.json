{
  "top": "eddy_pic",
  "files": [
    "rtl/eddy_clock_gate.sv",
    "rtl/eddy_sync.sv",
    "rtl/eddy_reset_sync.sv",
    "rtl/eddy_sram_bank.sv",
    "rtl/eddy_sram_ring.sv",
    "rtl/eddy_sram_state.sv",
    "rtl/eng_cfg.sv",
    "rtl/eng_chest.sv",
    "rtl/eng_code.sv",
    "rtl/eng_combine.sv",
    "rtl/eng_despread.sv",
    "rtl/eng_respread.sv",
    "rtl/eng_ring.sv",
    "rtl/eng_seq.sv",
    "rtl/eng_state.sv",
    "rtl/eng_weight.sv",
    "rtl/eddy_engine.sv",
    "rtl/top_bank.sv",
    "rtl/top_cfg.sv",
    "rtl/top_cov.sv",
    "rtl/top_resid.sv",
    "rtl/top_seq.sv",
    "rtl/top_smp.sv",
    "rtl/top_solve.sv",
    "rtl/top_sym.sv",
    "rtl/top_xbar.sv",
    "rtl/eddy_pic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eddy_pic_tb",
    "files": ["tb/eddy_pic_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=backpressure",
      "+test=symbol_drop",
      "+test=reset_core",
      "+test=reset_core +pending_access",
      "+test=reset_cfg +cut_sweep",
      "+test=reset_min +min_reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=r1_parity",
      "+test=r3_single",
      "+test=r4_delays",
      "+test=r5_slot +due_period=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eddy_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "eddy_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/eddy_pic.sdc"]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
