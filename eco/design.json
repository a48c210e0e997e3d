{
  "top": "coquina_bse",
  "files": [
    "build/eco1/src/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coquina_bse_tb",
    "files": [
      "build/eco1/src/model/bse_ref_model.sv",
      "build/eco1/src/tb/coquina_bse_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb",
      "build/eco1/src/model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bursts +seed=2",
      "+test=epochs +seed=3",
      "+test=ticks +seed=4",
      "+test=drain +seed=5",
      "+test=malformed +seed=6",
      "+test=split +seed=7",
      "+test=regs +seed=8",
      "+test=resets +seed=9",
      "+test=enables +seed=10",
      "+test=copyload +seed=11",
      "+test=regreset +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/bse_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_rate_mups",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
