{
  "top": "smew_prc",
  "files": [
    "build/eco/src/rtl/prc_pkg.sv",
    "build/eco/src/rtl/prc_bank.sv",
    "build/eco/src/rtl/prc_cfg_core.sv",
    "build/eco/src/rtl/prc_cfg_port.sv",
    "build/eco/src/rtl/prc_clock_gate.sv",
    "build/eco/src/rtl/prc_credit_table.sv",
    "build/eco/src/rtl/prc_decision_out.sv",
    "build/eco/src/rtl/prc_file_slice.sv",
    "build/eco/src/rtl/prc_fill_register.sv",
    "build/eco/src/rtl/prc_issue.sv",
    "build/eco/src/rtl/prc_lane.sv",
    "build/eco/src/rtl/prc_max4.sv",
    "build/eco/src/rtl/prc_reduce.sv",
    "build/eco/src/rtl/prc_reset_sync.sv",
    "build/eco/src/rtl/prc_risk_array.sv",
    "build/eco/src/rtl/prc_sram_256x128.sv",
    "build/eco/src/rtl/prc_sram_256x64.sv",
    "build/eco/src/rtl/prc_sram_64x256.sv",
    "build/eco/src/rtl/prc_sync.sv",
    "build/eco/src/rtl/smew_prc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.914,
      "target_ns": 0.914
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prc_tb",
    "files": [
      "build/eco/src/model/prc_model.sv",
      "build/eco/src/tb/prc_macro_trace.sv",
      "build/eco/src/tb/prc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=race",
      "+test=tables",
      "+test=counters",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=extremes",
      "+test=file",
      "+test=counters +verilator+rand+reset+1",
      "+test=halt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/prc_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
