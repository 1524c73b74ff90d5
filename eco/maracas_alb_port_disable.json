{
  "top": "maracas_alb",
  "files": [
    "build/eco/port_disable/src/rtl/alb_pkg.sv",
    "build/eco/port_disable/src/rtl/lib/*.sv",
    "build/eco/port_disable/src/rtl/slice/*.sv",
    "build/eco/port_disable/src/rtl/top/*.sv"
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
      "build/eco/port_disable/src/tb/alb_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/port_disable/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=cases,random +seed=7 +case_dir=build/eco/port_disable/src/tests/cases",
      "+test=resets,secded",
      "+test=occupancy,bucket",
      "+test=flush,saturate",
      "+test=reset_offsets",
      "+test=registers",
      "+test=counters",
      "+test=port_disable"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/port_disable/src/model/alb/__init__.py",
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
