{
  "top": "telesto_wau",
  "files": [
    "rtl/common/wau_pkg.sv",
    "rtl/common/wau_clock_gate.sv",
    "rtl/common/wau_sram_2p.sv",
    "rtl/common/wau_sram_sp.sv",
    "rtl/common/wau_sync.sv",
    "rtl/bank/wau_bank.sv",
    "rtl/bank/wau_bank_queue.sv",
    "rtl/bank/wau_build_reduce.sv",
    "rtl/bank/wau_read_reduce.sv",
    "rtl/query/wau_combine.sv",
    "rtl/query/wau_contexts.sv",
    "rtl/query/wau_frame_split.sv",
    "rtl/query/wau_issue.sv",
    "rtl/query/wau_outbuf.sv",
    "rtl/query/wau_query.sv",
    "rtl/top/telesto_wau.sv",
    "rtl/top/wau_apb.sv",
    "rtl/top/wau_gather.sv",
    "rtl/top/wau_ingest.sv",
    "rtl/top/wau_reset.sv",
    "rtl/top/wau_station.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wau_tb",
    "files": [
      "tb/wau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=minmax",
      "+test=random +seed=1",
      "+test=backpressure",
      "+test=errors",
      "+test=overflow",
      "+test=ordering",
      "+test=core_reset +verilator+rand+reset+2",
      "+test=apb",
      "+test=apb_reset",
      "+test=reset_min +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wau_model.py",
  "macros": [
    "wau_bank",
    "wau_query",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/telesto_wau/config.mk",
    "sdc": [
      "constraints/grades/1g125.tcl",
      "constraints/telesto_wau.func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_result",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low"
    }
  ]
}
