{
  "top": "fdmt_top",
  "files": [
    "rtl/common/fdmt_clock_gate.sv",
    "rtl/common/fdmt_reset_sync.sv",
    "rtl/common/fdmt_sync.sv",
    "rtl/tile/fdmt_aligner.sv",
    "rtl/tile/fdmt_cfg_node.sv",
    "rtl/tile/fdmt_chain_stage.sv",
    "rtl/tile/fdmt_ct_reader.sv",
    "rtl/tile/fdmt_merge.sv",
    "rtl/tile/fdmt_ratio_table.sv",
    "rtl/tile/fdmt_sequencer.sv",
    "rtl/tile/fdmt_tile.sv",
    "rtl/top/fdmt_bank_feeder.sv",
    "rtl/top/fdmt_bank_sram.sv",
    "rtl/top/fdmt_block_control.sv",
    "rtl/top/fdmt_collector.sv",
    "rtl/top/fdmt_ct_sram.sv",
    "rtl/top/fdmt_ct_writer.sv",
    "rtl/top/fdmt_input_port.sv",
    "rtl/top/fdmt_reg_core.sv",
    "rtl/top/fdmt_reg_port.sv",
    "rtl/top/fdmt_reset_release.sv",
    "rtl/top/fdmt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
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
    "top": "fdmt_tb",
    "files": [
      "tb/fdmt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=registers",
      "+test=reset_core +verilator+rand+reset+2",
      "+test=reset_cfg +verilator+rand+reset+2",
      "+test=reset_both +seed=2 +verilator+rand+reset+2",
      "+test=ratio_running",
      "+test=extreme",
      "+test=drain",
      "+test=ready_phase",
      "+test=restart",
      "+test=maxsum"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fdmt_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "fdmt_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fdmt_top/setup.tcl",
    "sdc": [
      "constraints/fdmt_top_func.sdc"
    ]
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
