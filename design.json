{
  "top": "scppm_slice",
  "files": [
    "rtl/channel_memory.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/crc_syndrome.sv",
    "rtl/decode_control.sv",
    "rtl/egress.sv",
    "rtl/ingress.sv",
    "rtl/inner_branch.sv",
    "rtl/inner_siso.sv",
    "rtl/inner_window.sv",
    "rtl/interleaver.sv",
    "rtl/outer_siso.sv",
    "rtl/outer_window.sv",
    "rtl/scppm_slice.sv",
    "rtl/sram_256x64.sv",
    "rtl/window_lifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dec",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "scppm_slice_tb",
    "files": [
      "tb/scppm_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=clean",
      "+test=noisy",
      "+test=workload",
      "+test=config",
      "+test=limit1",
      "+test=backpressure",
      "+test=credits",
      "+test=reset",
      "+test=hard",
      "+test=fifo",
      "+test=fixed",
      "+test=fixed_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scppm.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}