{
  "top": "kabru_cdr",
  "files": [
    "build/eco3/source/rtl/common/*.sv",
    "build/eco3/source/rtl/lane/*.sv",
    "build/eco3/source/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.0,
      "target_ns": 0.994
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.0,
      "target_ns": 0.994
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.0,
      "target_ns": 0.994
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.0,
      "target_ns": 0.994
    },
    {
      "port": "rx_clk4",
      "period_ns": 1.0,
      "target_ns": 0.994
    },
    {
      "port": "rx_clk5",
      "period_ns": 1.0,
      "target_ns": 0.994
    },
    {
      "port": "rx_clk6",
      "period_ns": 1.0,
      "target_ns": 0.994
    },
    {
      "port": "rx_clk7",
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
      "port": "s_axi_aresetn",
      "active": "low"
    },
    {
      "port": "rx_rst_n0",
      "active": "low"
    },
    {
      "port": "rx_rst_n1",
      "active": "low"
    },
    {
      "port": "rx_rst_n2",
      "active": "low"
    },
    {
      "port": "rx_rst_n3",
      "active": "low"
    },
    {
      "port": "rx_rst_n4",
      "active": "low"
    },
    {
      "port": "rx_rst_n5",
      "active": "low"
    },
    {
      "port": "rx_rst_n6",
      "active": "low"
    },
    {
      "port": "rx_rst_n7",
      "active": "low"
    }
  ],
  "bench": {
    "top": "kabru_tb",
    "files": [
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
  "macros": [
    "fakeram_256x64",
    "cdr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/kabru_cdr.func.sdc",
      "constraints/kabru_cdr.shift.sdc"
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
