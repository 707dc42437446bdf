{
  "top": "wau_bank",
  "files": [
    "rtl/common/wau_pkg.sv",
    "rtl/common/wau_clock_gate.sv",
    "rtl/common/wau_sram_sp.sv",
    "rtl/common/wau_sync.sv",
    "rtl/bank/wau_bank.sv",
    "rtl/bank/wau_bank_queue.sv",
    "rtl/bank/wau_build_reduce.sv",
    "rtl/bank/wau_read_reduce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wau_bank_tb",
    "files": [
      "tests/bank/wau_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 1,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+seed=1",
      "+seed=2",
      "+seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wau_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wau_bank/config.mk",
    "sdc": [
      "constraints/grades/1g125.tcl",
      "constraints/wau_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_result",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
