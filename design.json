{
  "top": "tx_sched",
  "files": [
    "rtl/tx_sched_pkg.sv",
    "rtl/axi_regs.sv",
    "rtl/backlog_refill.sv",
    "rtl/bank.sv",
    "rtl/clock_gate.sv",
    "rtl/core_status.sv",
    "rtl/grant_intake.sv",
    "rtl/pipe_station.sv",
    "rtl/rank_list.sv",
    "rtl/reset_pipe.sv",
    "rtl/row_merge.sv",
    "rtl/setup_cmpl.sv",
    "rtl/sram_256x64.sv",
    "rtl/transmit.sv",
    "rtl/tx_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "axi_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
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
      "tb/tx_sched_model.sv",
      "tb/tx_sched_port_checks.sv",
      "tb/tx_sched_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "tb/tx_sched_model.sv",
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
