{
  "top": "tx_sched",
  "files": [
    "build/eco/src/rtl/tx_sched_pkg.sv",
    "build/eco/src/rtl/axi_regs.sv",
    "build/eco/src/rtl/backlog_refill.sv",
    "build/eco/src/rtl/bank.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/core_status.sv",
    "build/eco/src/rtl/grant_intake.sv",
    "build/eco/src/rtl/pipe_station.sv",
    "build/eco/src/rtl/rank_list.sv",
    "build/eco/src/rtl/reset_pipe.sv",
    "build/eco/src/rtl/row_merge.sv",
    "build/eco/src/rtl/setup_cmpl.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/transmit.sv",
    "build/eco/src/rtl/tx_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "axi_clk",
      "period_ns": 1.702,
      "target_ns": 1.702
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tx_sched_tb",
    "files": [
      "build/eco/src/tb/tx_sched_model.sv",
      "build/eco/src/tb/tx_sched_port_checks.sv",
      "build/eco/src/tb/tx_sched_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=workload +seed=1",
      "+test=full_list +seed=2",
      "+test=backpressure +seed=3",
      "+test=errors +seed=4",
      "+test=registers +seed=5",
      "+test=core_reset +seed=6",
      "+test=axi_reset +seed=7",
      "+test=both_resets +seed=8",
      "+test=sort +seed=9",
      "+test=contention +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/tx_sched_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tx_sched_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
