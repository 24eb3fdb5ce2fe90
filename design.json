{
  "top": "crs_top",
  "files": [
    "rtl/crs_pkg.sv",
    "rtl/crs_sync.sv",
    "rtl/crs_clock_mux.sv",
    "rtl/crs_clock_gate.sv",
    "rtl/crs_ring_node.sv",
    "rtl/crs_ring_command.sv",
    "rtl/crs_ring_status.sv",
    "rtl/crs_sram_512x32.sv",
    "rtl/crs_bank.sv",
    "rtl/crs_bank_arbiter.sv",
    "rtl/crs_crossbar.sv",
    "rtl/crs_channel.sv",
    "rtl/crs_slice_ring.sv",
    "rtl/crs_slice.sv",
    "rtl/crs_sram_256x64.sv",
    "rtl/crs_queue.sv",
    "rtl/crs_dispatcher.sv",
    "rtl/crs_load_path.sv",
    "rtl/crs_epoch_pipe.sv",
    "rtl/crs_bist_ctrl.sv",
    "rtl/crs_output_align.sv",
    "rtl/crs_top_ring.sv",
    "rtl/crs_delay_step.sv",
    "rtl/crs_clock_stagger.sv",
    "rtl/crs_lockup_latch.sv",
    "rtl/crs_reset_sync.sv",
    "rtl/crs_edge_reset.sv",
    "rtl/crs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "crs_top_tb",
    "files": [
      "tb/crs_tb_pkg.sv",
      "tb/crs_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": {
      "CRS_RELEASE": "\"2.0\""
    },
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=wrap",
      "+test=swap",
      "+test=order",
      "+test=late",
      "+test=bist_pass",
      "+test=bist_fail",
      "+test=bist_traffic",
      "+test=ring_load",
      "+test=flush_commit"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/crs_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "crs_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/crs_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
