{
  "top": "maracas_alb",
  "files": [
    "rtl/alb_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "alb_tb",
    "files": [
      "tb/alb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=cases,random +seed=7",
      "+test=resets,secded",
      "+test=occupancy,bucket",
      "+test=flush,saturate",
      "+test=reset_offsets",
      "+test=registers",
      "+test=counters",
      "+test=port_disable",
      "+test=long_idle",
      "+test=reset_response"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/alb/__init__.py",
  "macros": [
    "alb_slice",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/maracas_alb/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pipe_gps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
