{
  "top": "vtx_top",
  "files": [
    "rtl/vtx_pkg.sv",
    "rtl/vtx_clock_gate.sv",
    "rtl/vtx_scan_lockup.sv",
    "rtl/vtx_reset_sync.sv",
    "rtl/vtx_sram_256x48.sv",
    "rtl/vtx_sram_256x64.sv",
    "rtl/vtx_tile_lanes.sv",
    "rtl/vtx_tile_cluster_file.sv",
    "rtl/vtx_pair_geometry.sv",
    "rtl/vtx_vertex_product.sv",
    "rtl/vtx_normalize.sv",
    "rtl/vtx_isqrt.sv",
    "rtl/vtx_vertex_scale.sv",
    "rtl/vtx_tile.sv",
    "rtl/vtx_intake.sv",
    "rtl/vtx_cluster_store.sv",
    "rtl/vtx_scheduler.sv",
    "rtl/vtx_record_fifo.sv",
    "rtl/vtx_result_packer.sv",
    "rtl/vtx_result_store.sv",
    "build/eco/rtl/vtx_combiner.sv",
    "rtl/vtx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.27,
      "target_ns": 7.27
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vtx_tb",
    "files": [
      "build/eco/tb/vtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=pairs",
      "+test=errors",
      "+test=arith",
      "+test=reset",
      "+test=bursts",
      "+test=tolerance",
      "+test=fifo",
      "+test=full",
      "+test=pause",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/vtx_model.py",
  "macros": [
    "vtx_tile",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/vtx_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
