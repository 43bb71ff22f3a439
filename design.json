{
  "top": "tabouret_bcr",
  "files": [
    "rtl/bcr_ahb_slave.sv",
    "rtl/bcr_bist_collar.sv",
    "rtl/bcr_bist_ctrl.sv",
    "rtl/bcr_bist_march.sv",
    "rtl/bcr_clock_gate.sv",
    "rtl/bcr_clock_mux.sv",
    "rtl/bcr_core_regs.sv",
    "rtl/bcr_event_counter.sv",
    "rtl/bcr_field_compare.sv",
    "rtl/bcr_lane.sv",
    "rtl/bcr_lane_input.sv",
    "rtl/bcr_lane_protocol.sv",
    "rtl/bcr_lane_record.sv",
    "rtl/bcr_lane_regs.sv",
    "rtl/bcr_lane_table.sv",
    "rtl/bcr_lane_time.sv",
    "rtl/bcr_match_fifo.sv",
    "rtl/bcr_merge.sv",
    "rtl/bcr_output_stage.sv",
    "rtl/bcr_predicate_regs.sv",
    "rtl/bcr_record_buffer.sv",
    "rtl/bcr_record_ram.sv",
    "rtl/bcr_reg_crossing.sv",
    "rtl/bcr_reset_sync.sv",
    "rtl/bcr_sync.sv",
    "rtl/bcr_table_ram.sv",
    "rtl/bcr_tap.sv",
    "rtl/bcr_trigger_pipe.sv",
    "rtl/tabouret_bcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bcr_tb",
    "files": [
      "tb/bcr_tb_pkg.sv",
      "tb/bcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=split",
      "+test=inorder",
      "+test=predicates",
      "+test=merge",
      "+test=wrap",
      "+test=output",
      "+test=ahb",
      "+test=resets",
      "+test=bist",
      "+test=tap",
      "+test=model"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bcr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accept_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
