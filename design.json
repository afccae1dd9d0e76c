{
  "top": "wmb_top",
  "files": [
    "rtl/common/*.v",
    "rtl/port/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ch0_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "ch1_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "ch2_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "ch3_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "ch4_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "ch5_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "ch6_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "ch7_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "port": "ch0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch7_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wmb_top_tb",
    "files": [
      "model/wmb_model.sv",
      "tb/wmb_bench.sv",
      "tb/wmb_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=snoop +seed=3",
      "+test=credit +seed=4",
      "+test=merge +seed=5",
      "+test=reset +seed=6",
      "+test=ring +seed=7",
      "+test=complete +seed=10",
      "+test=owned +seed=11",
      "+test=snoop_stream +seed=13",
      "+test=random +seed=8 +verilator+rand+reset+2",
      "+test=reset +seed=9 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wmb_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "wmb_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/wmb_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_d2h_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
