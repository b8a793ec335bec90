{
  "top": "peony_s3d",
  "files": [
    "rtl/s3d_clock_gate.sv",
    "rtl/s3d_clock_mux.sv",
    "rtl/s3d_sync.sv",
    "rtl/s3d_reset_sync.sv",
    "rtl/s3d_sram_256x128.sv",
    "rtl/s3d_sram_256x32.sv",
    "rtl/s3d_test_clocks.sv",
    "rtl/s3d_config_bank.sv",
    "rtl/s3d_ring.sv",
    "rtl/s3d_config.sv",
    "rtl/s3d_video_in.sv",
    "rtl/s3d_luma_lines.sv",
    "rtl/s3d_disparity_lane.sv",
    "rtl/s3d_disparity_tree.sv",
    "rtl/s3d_disparity_window.sv",
    "rtl/s3d_disparity_steer.sv",
    "rtl/s3d_disparity.sv",
    "rtl/s3d_plane_split.sv",
    "rtl/s3d_depth_tracker.sv",
    "rtl/s3d_plane_dma.sv",
    "rtl/s3d_plane_position.sv",
    "rtl/s3d_plane_runs.sv",
    "rtl/s3d_plane_ring.sv",
    "rtl/s3d_plane_fill.sv",
    "rtl/s3d_plane_fetch.sv",
    "rtl/s3d_palette.sv",
    "rtl/s3d_blend.sv",
    "rtl/s3d_pack.sv",
    "rtl/peony_s3d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "prst_n",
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
    "top": "peony_s3d_tb",
    "files": [
      "tb/peony_s3d_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+case=workload",
      "+case=sbs_edges",
      "+case=overlap",
      "+case=abutting",
      "+case=depth_steps",
      "+case=stalls",
      "+case=late_dma",
      "+case=ring_traffic",
      "+case=test_mode",
      "+case=reset_pclk_long",
      "+case=reset_ring_cut",
      "+case=reset_cdc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/peony_s3d_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": null
}
