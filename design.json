{
  "top": "vrt",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "top": "vrt_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smooth +seed=1",
      "+test=workload +seed=2",
      "+test=stalls +seed=3",
      "+test=edges +seed=4",
      "+test=collide +seed=5",
      "+test=cover +seed=6",
      "+test=core_reset +seed=7",
      "+test=fabric_reset +seed=8",
      "+test=handshake +seed=9",
      "+test=registers +seed=10",
      "+test=handshake +seed=11",
      "+test=apron +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vrt_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Hardware Assisted Design Rule Check Architecture, section 3.3"
    ]
  }
}
