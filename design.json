{
  "top": "binturong_chip",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/event_toggle.sv",
    "rtl/reset_sync.sv",
    "rtl/ts_capture.sv",
    "rtl/pixel_fifo.sv",
    "rtl/frame_control.sv",
    "rtl/lb_ram.sv",
    "rtl/line_buffer.sv",
    "rtl/window.sv",
    "rtl/coincidence_array.sv",
    "rtl/cluster_scorer.sv",
    "rtl/vote_ram.sv",
    "rtl/vote_lane.sv",
    "rtl/depth_vote.sv",
    "rtl/readout.sv",
    "rtl/depth_out.sv",
    "rtl/mbist.sv",
    "rtl/reg_ring.sv",
    "rtl/binturong_core.sv",
    "rtl/binturong_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ts_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "binturong_tb",
    "files": [
      "tb/binturong_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload_room_scene",
      "+case=bist_mid_shot_and_after_shot_start",
      "+case=capacity_ts_115mhz",
      "+case=core_hold_after_bist",
      "+case=early_end_cancellation",
      "+case=reset_pin_mid_shot",
      "+case=ring_registers",
      "+case=sensor_hold_mid_shot",
      "+case=settings_mid_shot_and_edges",
      "+case=short_last_shot_and_readout_drop",
      "+case=vote_count_255",
      "+case=status_clear_and_reset_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/binturong_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_pixel",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}