{
  "top": "cdr_lane",
  "files": [
    "build/eco3/source/rtl/common/*.sv",
    "build/eco3/source/rtl/lane/*.sv"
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
      "build/eco3/source/rtl/top/*.sv",
      "build/eco3/source/tb/fakeram_256x64.sv",
      "build/eco3/source/model/kabru_model_pkg.sv",
      "build/eco3/source/tb/kabru_tb_pkg.sv",
      "build/eco3/source/tb/afe_model.sv",
      "build/eco3/source/tb/kabru_tb.sv"
    ],
    "inc": [
      "build/eco3/source/model",
      "build/eco3/source/tb"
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
      "+test=settle",
      "+test=lock_lost"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco3/source/model/kabru_model_pkg.sv",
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
