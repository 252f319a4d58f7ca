{
  "top": "l2tlb",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "l2tlb_tb",
    "files": [
      "tb/l2tlb_model.sv",
      "tb/l2tlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=directed_a",
      "+test=directed_b",
      "+test=directed_c",
      "+test=backlog",
      "+test=config",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stall +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/l2tlb_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "l2tlb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2tlb.tcl",
    "sdc": [
      "constraints/l2tlb.func.sdc",
      "constraints/l2tlb.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
