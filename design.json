{
  "top": "dpi_slice",
  "files": [
    "rtl/fifo_sync.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/round_robin_arbiter.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x32.v",
    "rtl/sram_64x21.v",
    "rtl/feed_stage.v",
    "rtl/pbuf_pipe.v",
    "rtl/node_free_list.v",
    "rtl/mbist_ctrl.v",
    "rtl/scan_engine.v",
    "rtl/seg_dispatcher.v",
    "rtl/gap_tracker.v",
    "rtl/event_merge.v",
    "rtl/reg_ring.v",
    "rtl/core_ctrl.v",
    "rtl/dpi_slice.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.709, "target_ns": 0.709},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dpi_slice_tb",
    "files": ["tb/dpi_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases/bench_*.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ooo_joints",
      "+test=limits",
      "+test=resets",
      "+test=tables",
      "+test=mbist",
      "+test=mbist_faults +stuck_seed=1191",
      "+test=short_segments",
      "+test=piece_at_end,walk_cache,quiesce_input",
      "+test=rescan_places",
      "+test=quiesce_open,quiesce_events,quiesce_report",
      "+test=read_core_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ref_scan.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x21"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/func.sdc", "constraints/bist.sdc", "constraints/shift.sdc"]
  },
  "goal": {"figure": "bench_inorder_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
