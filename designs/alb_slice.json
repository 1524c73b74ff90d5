{
  "top": "alb_slice",
  "files": [
    "rtl/alb_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "alb_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/alb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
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
      "+test=long_idle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/alb/__init__.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/alb_slice/func.sdc"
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
