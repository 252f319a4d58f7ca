{
  "top": "l2tlb_bank",
  "files": [
    "rtl/l2tlb_bank*.v",
    "rtl/sram_256x128.v",
    "rtl/clock_gate.v"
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
    "sync": true
  },
  "bench": {
    "top": "l2tlb_tb",
    "files": [
      "rtl/l2tlb.v",
      "rtl/l2tlb_port.v",
      "rtl/l2tlb_ingress.v",
      "rtl/l2tlb_array2m.v",
      "rtl/l2tlb_array1g.v",
      "rtl/l2tlb_merge.v",
      "rtl/l2tlb_missq*.v",
      "rtl/l2tlb_walker.v",
      "rtl/sram_64x256.v",
      "rtl/sync_cell.v",
      "tb/l2tlb_model.sv",
      "tb/l2tlb_tb.sv"
    ],
    "instance": "dut.u_bank0",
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
  "spec": "doc/units.rst",
  "model": "tb/l2tlb_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2tlb_bank.tcl",
    "sdc": [
      "constraints/l2tlb_bank.func.sdc",
      "constraints/l2tlb_bank.shift.sdc"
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
