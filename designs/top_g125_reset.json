{
  "top": "rzfp_top",
  "files": [
    "build/g125/reset_src/rtl/common/rzfp_pkg.sv",
    "build/g125/reset_src/rtl/common/*.sv",
    "build/g125/reset_src/rtl/fp/*.sv",
    "build/g125/reset_src/rtl/tile/*.sv",
    "build/g125/reset_src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rzfp_tb",
    "files": [
      "build/g125/reset_src/tb/ahb_master.sv",
      "build/g125/reset_src/tb/channel_source.sv",
      "build/g125/reset_src/tb/precoder_sink.sv",
      "build/g125/reset_src/tb/rzfp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=full_64x64 +seed=2",
      "+test=tall_64x8 +seed=3",
      "+test=small +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_bus +seed=6",
      "+test=config +seed=7",
      "+test=errors +seed=8",
      "+test=passes +seed=9",
      "+test=stall +seed=10",
      "+test=irq_errors +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rzfp_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "rzfp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/top_func.sdc"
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
