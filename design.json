{
  "top": "chest",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_bb",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_bb_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chest_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets_front",
      "+test=resets_front +seed=2",
      "+test=resets_back",
      "+test=resets_back +seed=3",
      "+test=start_in_reset",
      "+test=traffic",
      "+test=backpressure",
      "+test=sram_stalls",
      "+test=sram_stalls,front_timing +seed=4",
      "+test=limits,standard_pair",
      "+test=cfg_reset_start"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chest_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/chest_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_weight_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
