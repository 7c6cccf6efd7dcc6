{
  "top": "grid_fuser",
  "files": [
    "rtl/grid_pkg.sv",
    "rtl/ahb_map_agent.sv",
    "rtl/ahb_regfile.sv",
    "rtl/clock_gate.sv",
    "rtl/coarse_lane.sv",
    "rtl/coarse_map.sv",
    "rtl/grid_fuser.sv",
    "rtl/grid_tile.sv",
    "rtl/mass_combine_coarse.sv",
    "rtl/mass_combine_fine.sv",
    "rtl/query_router.sv",
    "rtl/rasterizer.sv",
    "rtl/ray_divider.sv",
    "rtl/reset_sync.sv",
    "rtl/scroll_ctrl.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/stream_ingest.sv",
    "rtl/sync_2ff.sv",
    "rtl/tile_bank.sv",
    "rtl/tile_clear_engine.sv",
    "rtl/tile_lane_buffer.sv",
    "rtl/tile_query_queue.sv",
    "rtl/tile_sum_tree.sv",
    "rtl/tile_update_lane.sv",
    "rtl/update_crossbar.sv",
    "rtl/xbar_queue.sv",
    "rtl/xbar_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_map", "period_ns": 8.47, "target_ns": 8.47},
    {"port": "hclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "map_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "grid_fuser_tb",
    "files": [
      "model/grid_model_pkg.sv",
      "tb/grid_tb_pkg.sv",
      "tb/grid_fuser_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=axis +seed=3",
      "+test=scroll +seed=4 +coarse_wrap",
      "+test=hazard +seed=5",
      "+test=combine +seed=6",
      "+test=backpressure +seed=7",
      "+test=ahb +seed=8",
      "+test=reset_map +seed=9",
      "+test=reset_ahb +seed=10",
      "+test=reset_both +seed=11",
      "+test=mixed +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/grid_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "grid_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings/grid_fuser_compact.tcl", "sdc": ["constraints/grid_fuser.sdc"]},
  "goal": {"figure": "bench_updates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
