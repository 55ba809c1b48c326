{
  "top": "aec_top",
  "files": [
    "rtl/aec_pkg.sv",
    "rtl/aec_clock_gate.sv",
    "rtl/aec_cmac.sv",
    "rtl/aec_csr.sv",
    "rtl/aec_egress.sv",
    "rtl/aec_errsum.sv",
    "rtl/aec_ingress.sv",
    "rtl/aec_lane.sv",
    "rtl/aec_lane_scale.sv",
    "rtl/aec_sequencer.sv",
    "rtl/aec_shared.sv",
    "rtl/aec_shared_gain.sv",
    "rtl/aec_sram_128x64.sv",
    "rtl/aec_sram_256x128.sv",
    "rtl/aec_sram_256x32.sv",
    "rtl/aec_stepsize.sv",
    "rtl/aec_sync.sv",
    "rtl/aec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "aec_tb",
    "files": [
      "tb/aec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=malformed",
      "+test=regs",
      "+test=copy_cycle",
      "+test=fullrate",
      "+test=reset_traffic +seed=1",
      "+test=reset_traffic +seed=2",
      "+test=reset_cycles +seed=1",
      "+test=reset_cycles +seed=2",
      "+test=realign"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aec_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "aec_lane",
    "aec_shared"
  ],
  "platform": "asap7",
  "flow": {
    "config": "designs/aec_top/config.mk",
    "sdc": [
      "constraints/aec_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
