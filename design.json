{
  "top": "lonavala_tsi",
  "files": [
    "rtl/tsi_rcp_pkg.sv",
    "rtl/tsi_clock_gate.sv",
    "rtl/tsi_sync.sv",
    "rtl/tsi_reset_sync.sv",
    "rtl/tsi_sram_256x32.sv",
    "rtl/tsi_sram_64x256.sv",
    "rtl/tsi_input.sv",
    "rtl/tsi_setup_edge.sv",
    "rtl/tsi_setup_rcp.sv",
    "rtl/tsi_setup_attr.sv",
    "rtl/tsi_alloc.sv",
    "rtl/tsi_record_store.sv",
    "rtl/tsi_coef_store.sv",
    "rtl/tsi_tile_scan.sv",
    "rtl/tsi_bary.sv",
    "rtl/tsi_issue.sv",
    "rtl/tsi_lane_shift.sv",
    "rtl/tsi_lane_flip.sv",
    "rtl/tsi_lane.sv",
    "rtl/tsi_vary_pack.sv",
    "rtl/tsi_ring_node.sv",
    "rtl/lonavala_tsi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsi_tb",
    "files": [
      "model/tsi_model_pkg.sv",
      "tb/tsi_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ready_high",
      "+test=ready_random",
      "+test=ready_toggle",
      "+test=ready_drop",
      "+test=coef_reuse",
      "+test=fill_rule",
      "+test=fp_specials",
      "+test=resets",
      "+test=ring_registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tsi_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fragments_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware implementation of a triangle shading algorithm based on barycentric coordinate interpolation, sections 1, 2.3, 2.4 and 2.5",
      "Design and implementation of floating-point elementary functions, section 3.1"
    ]
  }
}
