{
  "top": "evd",
  "files": [
    "rtl/evd_pkg.sv",
    "rtl/evd_sync.sv",
    "rtl/evd_reset_sync.sv",
    "rtl/evd_clock_gate.sv",
    "rtl/evd_sram_256x128.sv",
    "rtl/evd_sram_64x64_2p.sv",
    "rtl/evd_cfg_port.sv",
    "rtl/evd_regs.sv",
    "rtl/evd_stager.sv",
    "rtl/evd_lane.sv",
    "rtl/evd_covstore.sv",
    "rtl/evd_eigstore.sv",
    "rtl/evd_sched.sv",
    "rtl/evd_gs_cmul.sv",
    "rtl/evd_gs_isqrt_rom.sv",
    "rtl/evd_gs_isqrt.sv",
    "rtl/evd_gs_gram.sv",
    "rtl/evd_gs_factor.sv",
    "rtl/evd_gs_qpass.sv",
    "rtl/evd_gs.sv",
    "rtl/evd_fmt.sv",
    "rtl/evd_chain.sv",
    "rtl/evd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "evd_tb",
    "files": [
      "tb/evd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lone",
      "+test=stall",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=regs",
      "+test=protocol",
      "+test=chain",
      "+test=cases +group=1",
      "+test=cases +group=2",
      "+test=cases +group=3",
      "+test=handoff"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/evd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/evd_grade_1000.sdc",
      "constraints/evd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
