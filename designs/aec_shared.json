{
  "top": "aec_shared",
  "files": [
    "rtl/aec_pkg.sv",
    "rtl/aec_clock_gate.sv",
    "rtl/aec_cmac.sv",
    "rtl/aec_shared.sv",
    "rtl/aec_shared_gain.sv",
    "rtl/aec_sram_256x128.sv"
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
    "sync": true
  },
  "bench": {
    "top": "aec_tb",
    "files": [
      "rtl/aec_csr.sv",
      "rtl/aec_egress.sv",
      "rtl/aec_errsum.sv",
      "rtl/aec_ingress.sv",
      "rtl/aec_lane.sv",
      "rtl/aec_lane_scale.sv",
      "rtl/aec_sequencer.sv",
      "rtl/aec_sram_128x64.sv",
      "rtl/aec_sram_256x32.sv",
      "rtl/aec_stepsize.sv",
      "rtl/aec_sync.sv",
      "rtl/aec_top.sv",
      "tb/aec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=malformed",
      "+test=rounding"
    ],
    "instance": "dut.u_shared"
  },
  "spec": "doc/specification.rst",
  "model": "model/aec_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "designs/aec_shared/config.mk",
    "sdc": [
      "constraints/aec_shared.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
