{
  "top": "zinnia_fcle",
  "files": [
    "rtl/common/fcle_pkg.sv",
    "rtl/common/*.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "lclk64",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "lclk32",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "pcs0_rx_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pcs1_rx_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pcs2_rx_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pcs3_rx_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs3_rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zinnia_fcle_tb",
    "files": [
      "tb/fcle_model.sv",
      "tb/fcle_host.sv",
      "tb/fcle_peer.sv",
      "tb/fcle_ring_master.sv",
      "tb/zinnia_fcle_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=gfc32",
      "+test=mixed",
      "+test=credit",
      "+test=minframes",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_rx",
      "+test=reset_min",
      "+test=ring",
      "+test=rate_switch"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/fcle_model.sv",
  "macros": [
    "fakeram_256x128",
    "fcle_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zinnia_fcle.mk",
    "sdc": [
      "constraints/zinnia_fcle_gfc64.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
