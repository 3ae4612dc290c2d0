{
  "top": "vtx_tile",
  "files": [
    "rtl/vtx_pkg.sv",
    "rtl/vtx_clock_gate.sv",
    "rtl/vtx_reset_sync.sv",
    "rtl/vtx_tile_lanes.sv",
    "rtl/vtx_tile_cluster_file.sv",
    "rtl/vtx_pair_geometry.sv",
    "rtl/vtx_vertex_product.sv",
    "rtl/vtx_normalize.sv",
    "rtl/vtx_isqrt.sv",
    "rtl/vtx_vertex_scale.sv",
    "rtl/vtx_tile.sv"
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
    "top": "vtx_tile_tb",
    "files": [
      "tb/vtx_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=tile",
      "+test=tile_workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vtx_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/vtx_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
