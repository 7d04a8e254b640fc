{
  "top": "gpm_array",
  "files": [
    "rtl/gpm_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x128.sv",
    "rtl/survivor_merge.sv",
    "rtl/side_mask.sv",
    "rtl/bcast_in.sv",
    "rtl/mode_geometry.sv",
    "rtl/coarse_lane.sv",
    "rtl/survivor_rank.sv",
    "rtl/refine_unit.sv",
    "rtl/ref_pipe.sv",
    "rtl/gpm_tile.sv",
    "rtl/err_ingest.sv",
    "rtl/err_buffer.sv",
    "rtl/search_ctrl.sv",
    "rtl/subblock_sum.sv",
    "rtl/bcast_launch.sv",
    "rtl/bcast_stage.sv",
    "rtl/best_select.sv",
    "rtl/reg_block.sv",
    "rtl/mbist.sv",
    "rtl/clock_reset.sv",
    "rtl/gpm_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gpm_array_tb",
    "files": [
      "tb/gpm_sram_fault_pkg.sv",
      "tb/gpm_model_pkg.sv",
      "tb/gpm_array_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=candidates",
      "+test=mixed_sizes",
      "+test=result_stall",
      "+test=core_reset",
      "+test=bist_load",
      "+test=bist_search",
      "+test=bist_fault",
      "+test=core_reset_alone",
      "+test=reg_reset_alone",
      "+test=malformed",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/gpm_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "gpm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gpm_array/setup.tcl",
    "sdc": [
      "sdc/gpm_array_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cu64_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
