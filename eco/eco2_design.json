{
  "top": "pwfr",
  "files": [
    "build/eco2/src/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_psn_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ac_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pwfr_tb",
    "files": [
      "build/eco2/src/tb/pwfr_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=fragments",
      "+test=reorder",
      "+test=gaps +random_div_sync",
      "+test=resets",
      "+test=ahb_resets",
      "+test=tables",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pwfr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pwfr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_psn_rx_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
