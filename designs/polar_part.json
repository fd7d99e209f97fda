{
  "top": "polar_part",
  "files": ["rtl/common/*.sv", "rtl/part/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ijtag_reset", "active": "high", "sync": false}
  ],
  "bench": {
    "top": "polar_part_tb",
    "files": ["tb/polar_part_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/part_smoke", "tests/cases/part_mixed", "tests/cases/part_workload"],
    "seconds": 1,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=smoke",
      "+test=mixed",
      "+test=backpressure",
      "+test=early_load",
      "+test=reset_mid",
      "+test=bist",
      "+test=bist_fault +sram_fault=g_path_memory[3],g_channel_buffer[1],u_codeword_memory +bist_diagnosis=a08",
      "+test=bist_reset",
      "+test=ijtag_reset",
      "+test=clock_request"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/polar_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/part/synth.mk", "sdc": ["sdc/polar_part.sdc"]},
  "goal": {"figure": "bench_max_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
