{
  "top": "strg_lane",
  "files": [
    "rtl/strg_pkg.sv",
    "rtl/strg_sync.sv",
    "rtl/strg_reset_sync.sv",
    "rtl/strg_clock_gate.sv",
    "rtl/strg_lane_capture.sv",
    "rtl/strg_crossing.sv",
    "rtl/strg_interp.sv",
    "rtl/strg_cdr.sv",
    "rtl/strg_slicer.sv",
    "rtl/strg_gearbox.sv",
    "rtl/strg_block_lock.sv",
    "rtl/strg_descramble.sv",
    "rtl/strg_block_decode.sv",
    "rtl/strg_elastic_buffer.sv",
    "rtl/strg_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lane_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "strg_lane_tb",
    "files": [
      "tb/lane_bench_pkg.sv",
      "tb/strg_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=am40g",
      "+test=pcie_skp",
      "+test=pcie_eieos",
      "+test=ppm",
      "+test=lock_loss",
      "+test=overflow",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=reset_sweep",
      "+test=both_resets",
      "+test=config_load"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/strg_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/strg_lane/config.mk",
    "sdc": [
      "constraints/strg_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
