{
  "top": "cdr_lane",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 0.994
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "kabru_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/fakeram_256x64.sv",
      "model/kabru_model_pkg.sv",
      "tb/kabru_tb_pkg.sv",
      "tb/afe_model.sv",
      "tb/kabru_tb.sv"
    ],
    "inc": [
      "model",
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_rx",
      "+test=cdr",
      "+test=lms",
      "+test=hist",
      "+test=lane_access",
      "+test=cfg_phase",
      "+test=regs",
      "+test=settle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kabru_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cdr_lane.func.sdc",
      "constraints/cdr_lane.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_words_per_rx_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
