{
  "top": "fcle_port",
  "files": [
    "build/eco/source/rtl/common/fcle_pkg.sv",
    "build/eco/source/rtl/common/*.sv",
    "build/eco/source/rtl/port/*.sv"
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
      "port": "rx_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "core_srst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "zinnia_fcle_tb",
    "files": [
      "build/eco/source/rtl/top/*.sv",
      "build/eco/source/tb/fcle_model.sv",
      "build/eco/source/tb/fcle_host.sv",
      "build/eco/source/tb/fcle_peer.sv",
      "build/eco/source/tb/fcle_ring_master.sv",
      "build/eco/source/tb/zinnia_fcle_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "instance": "dut.u_port0",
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
  "model": "build/eco/source/tb/fcle_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fcle_port.mk",
    "sdc": [
      "constraints/fcle_port_gfc64.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
