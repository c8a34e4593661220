{
  "top": "gbdt_tile",
  "files": [
    "rtl/common/gbdt_pkg.sv",
    "rtl/common/gbdt_clock_gate.sv",
    "rtl/common/gbdt_sram_clock_gate.sv",
    "rtl/common/gbdt_node_ram.sv",
    "rtl/common/gbdt_leaf_ram.sv",
    "rtl/common/gbdt_feature_store.sv",
    "rtl/tile/gbdt_bank_arbiter.sv",
    "rtl/tile/gbdt_feature_cache.sv",
    "rtl/tile/gbdt_feature_input.sv",
    "rtl/tile/gbdt_hot_tier.sv",
    "rtl/tile/gbdt_load_port.sv",
    "rtl/tile/gbdt_miss_queue.sv",
    "rtl/tile/gbdt_score_output.sv",
    "rtl/tile/gbdt_split_compare.sv",
    "rtl/tile/gbdt_tile.sv",
    "rtl/tile/gbdt_walk_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gbdt_tb",
    "files": [
      "rtl/common/gbdt_sync_bit.sv",
      "rtl/common/gbdt_reset_sync.sv",
      "rtl/top/gbdt_apb_bridge.sv",
      "rtl/top/gbdt_apb_slave.sv",
      "rtl/top/gbdt_broadcast.sv",
      "rtl/top/gbdt_loader.sv",
      "rtl/top/gbdt_reduction.sv",
      "rtl/top/gbdt_reg_fifo.sv",
      "rtl/top/gbdt_reset_ctrl.sv",
      "rtl/top/gbdt_revision_bit.sv",
      "rtl/top/gbdt_return_station.sv",
      "rtl/top/gbdt_score_collect.sv",
      "rtl/top/gbdt_scorer.sv",
      "rtl/top/gbdt_stream_input.sv",
      "rtl/top/gbdt_stream_output.sv",
      "tb/gbdt_tb.sv"
    ],
    "inc": [],
    "defines": ["GBDT_TILE_CELL"],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=worst",
      "+test=backpressure",
      "+test=framing",
      "+test=load",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=queues"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gbdt_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gbdt_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_doc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
