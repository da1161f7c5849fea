{
  "top": "mrt_tile",
  "files": [
    "rtl/mrt_pkg.sv",
    "rtl/mrt_clock_gate.sv",
    "rtl/mrt_wp_compress.sv",
    "rtl/mrt_wp_error.sv",
    "rtl/mrt_weighted_predictor.sv",
    "rtl/mrt_window_file.sv",
    "rtl/mrt_property_unit.sv",
    "rtl/mrt_tree_walker.sv",
    "rtl/mrt_predictor_bank.sv",
    "rtl/mrt_reconstruct.sv",
    "rtl/mrt_sample_queue.sv",
    "rtl/mrt_tile_control.sv",
    "rtl/mrt_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mrt_tb",
    "files": [
      "rtl/mrt_sync.sv",
      "rtl/mrt_reset_sync.sv",
      "rtl/mrt_sram_row.sv",
      "rtl/mrt_sram_node.sv",
      "rtl/mrt_row_feeder.sv",
      "rtl/mrt_node_feeder.sv",
      "rtl/mrt_slice.sv",
      "rtl/mrt_cfg_stage.sv",
      "rtl/mrt_cfg_bridge.sv",
      "rtl/mrt_ahb_slave.sv",
      "rtl/mrt_top.sv",
      "tb/mrt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_lane[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=deep",
      "+test=narrow",
      "+test=narrow_rows",
      "+test=backpressure",
      "+test=ahb",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=range",
      "+test=soak",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mrt_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mrt_tile/config.mk",
    "sdc": [
      "constraints/mrt_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
