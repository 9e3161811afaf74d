{
  "top": "mxu",
  "files": [
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_sram_128x64.sv",
    "rtl/mxu_revision_bit.sv",
    "rtl/mxu_regs.sv",
    "rtl/mxu_sequencer.sv",
    "rtl/mxu_rsqrt.sv",
    "rtl/mxu_rotation.sv",
    "rtl/mxu_cmac.sv",
    "rtl/mxu_staging.sv",
    "rtl/mxu_array.sv",
    "rtl/mxu_crossbar.sv",
    "rtl/mxu_bank.sv",
    "rtl/mxu_result.sv",
    "rtl/mxu.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.01725, "target_ns": 1.01725}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mxu_tb",
    "files": ["tb/models/fakeregfile_128x64.sv", "tb/mxu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=rotation", "+test=hazards", "+test=regs", "+test=reset"]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_gram_cycles", "claimed": 4096},
  "lineage": {"kind": "own", "documents": [
    "A Novel Vector-Scalar Architecture for Mobile Baseband Processing",
    "System-level Design Methodology Enabling Fast Development of Baseband MP-SoC for 4G Small Cell Base Station"
  ]}
}
