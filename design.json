{
  "top": "rxfft",
  "files": [
    "rtl/lib/ram_256x64.v",
    "rtl/lib/ram_128x64.v",
    "rtl/lib/ram_256x32.v",
    "rtl/lib/clock_gate.v",
    "rtl/lib/sync_bit.v",
    "rtl/lib/reset_sync.v",
    "rtl/engine/*.v",
    "rtl/ramp/*.v",
    "rtl/window/*.v",
    "rtl/buffer/*.v",
    "rtl/apb/*.v",
    "rtl/rxfft.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxfft_tb",
    "files": [
      "tb/rxfft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +case=split_eco +seed=2",
      "+test=segments",
      "+test=window",
      "+test=bfp_full",
      "+test=bfp_tiny",
      "+test=errors",
      "+test=split_eco",
      "+test=apb +case=bfp_tiny",
      "+test=resets +case=split_eco",
      "+test=pause"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rxfft_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxfft_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VLSI-based Implementation of Digital Signal Processing Systems (Sung), sections 2 and 3"
    ]
  }
}
