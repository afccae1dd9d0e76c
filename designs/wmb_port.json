{
  "top": "wmb_port",
  "files": [
    "rtl/common/*.v",
    "rtl/port/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ch_clk",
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
      "port": "ch_rst_n",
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
    "top": "wmb_port_tb",
    "files": [
      "model/wmb_model.sv",
      "tb/wmb_bench.sv",
      "tb/wmb_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=conflict +seed=3",
      "+test=timeout +seed=4",
      "+test=errors +seed=5",
      "+test=ring +seed=6",
      "+test=reset_each +seed=7",
      "+test=reset_all +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=stream +seed=12",
      "+test=random +seed=10 +verilator+rand+reset+2",
      "+test=reset_all +seed=11 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wmb_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/wmb_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
