{
  "top": "strg_top",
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
    "rtl/strg_lane.sv",
    "rtl/strg_timebase.sv",
    "rtl/strg_history_ram.sv",
    "rtl/strg_history.sv",
    "rtl/strg_ahb.sv",
    "rtl/strg_lane_port.sv",
    "rtl/strg_deskew.sv",
    "rtl/strg_link_descramble.sv",
    "rtl/strg_matcher.sv",
    "rtl/strg_sequencer.sv",
    "rtl/strg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane2_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane3_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane4_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane5_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane6_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane7_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane7_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "strg_top_tb",
    "files": [
      "tb/top_model_pkg.sv",
      "tb/top_lane_source.sv",
      "tb/top_ahb_master.sv",
      "tb/strg_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=deskew40g +seed=2",
      "+test=two_links +seed=3",
      "+test=deskew_range +seed=4",
      "+test=realign +seed=5",
      "+test=lane_reset +seed=6",
      "+test=core_reset +seed=7",
      "+test=hreset +seed=8",
      "+test=resets +seed=9",
      "+test=lock_sweep +seed=10",
      "+test=pcie_slips +seed=11",
      "+test=rates +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/strg_model.py",
  "macros": [
    "fakeram7_256x256",
    "strg_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/strg_top/config.mk",
    "sdc": [
      "constraints/strg_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
