{
  "top": "aboyne_obe",
  "files": [
    "rtl/obe_pkg.sv",
    "rtl/obe_sync.sv",
    "rtl/obe_sync_clear.sv",
    "rtl/obe_reset_sync.sv",
    "rtl/obe_clock_gate.sv",
    "rtl/obe_table_ram.sv",
    "rtl/obe_ladder_ram.sv",
    "rtl/obe_occupancy_map.sv",
    "rtl/obe_slice_ingress.sv",
    "rtl/obe_level_search.sv",
    "rtl/obe_held_ticks.sv",
    "rtl/obe_best_levels.sv",
    "rtl/obe_level_pipe.sv",
    "rtl/obe_trigger_eval.sv",
    "rtl/obe_trigger_fifo.sv",
    "rtl/obe_slice_cfg.sv",
    "rtl/obe_slice.sv",
    "rtl/obe_feed_parser.sv",
    "rtl/obe_order_table.sv",
    "rtl/obe_dispatch.sv",
    "rtl/obe_trigger_merge.sv",
    "rtl/obe_regif.sv",
    "rtl/aboyne_obe.sv"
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "obe_tb",
    "files": [
      "model/obe_ref.sv",
      "tb/obe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency",
      "+test=bank_stall",
      "+test=backpressure +seed=3",
      "+test=forwarding",
      "+test=sequences",
      "+test=limits",
      "+test=errors",
      "+test=reset_core +seed=5",
      "+test=reset_reg +seed=6",
      "+test=reset_both +seed=7",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/obe_ref.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "obe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aboyne_obe/settings.tcl",
    "sdc": [
      "constraints/aboyne_obe_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
