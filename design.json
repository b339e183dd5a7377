{
  "top": "dfe",
  "files": [
    "rtl/dfe_sync.sv",
    "rtl/dfe_reset_sync.sv",
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_sram_2p_256x32.sv",
    "rtl/dfe_sram_2p_512x16.sv",
    "rtl/dfe_sram_1p_512x64.sv",
    "rtl/dfe_clocking.sv",
    "rtl/dfe_input.sv",
    "rtl/dfe_delay_reader.sv",
    "rtl/dfe_delay.sv",
    "rtl/dfe_ffe_lane.sv",
    "rtl/dfe_ffe_cluster.sv",
    "rtl/dfe_ffe.sv",
    "rtl/dfe_history.sv",
    "rtl/dfe_fb_lane.sv",
    "rtl/dfe_fb_cluster.sv",
    "rtl/dfe_feedback.sv",
    "rtl/dfe_slicer.sv",
    "rtl/dfe_estimator.sv",
    "rtl/dfe_placement.sv",
    "rtl/dfe_axil_slave.sv",
    "rtl/dfe_mbist_sequencer.sv",
    "rtl/dfe_mbist_collar.sv",
    "rtl/dfe_mbist.sv",
    "rtl/dfe_register_file.sv",
    "rtl/dfe_regs.sv",
    "rtl/dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "aclk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfe_tb",
    "files": [
      "tb/dfe_tb_axi_master.sv",
      "tb/dfe_tb_symbol_monitor.sv",
      "tb/dfe_tb_mbist_monitor.sv",
      "tb/dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=move",
      "+case=placement,echo",
      "+case=move_reset",
      "+case=registers,spacing,resets,pn_drop",
      "+case=resets +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_min,clear_on_read,fairness,reset_write_offer,read_taken_reset +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_min,announce +verilator+rand+reset+1",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+2",
      "+case=mbist",
      "+case=mbist_move",
      "+case=mbist_abort +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfe_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
