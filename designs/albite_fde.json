{
  "top": "albite_fde",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/twiddle_rom.sv",
    "rtl/booth_rows.sv",
    "rtl/carry_save_tree.sv",
    "rtl/cmul_booth.sv",
    "rtl/cmul.sv",
    "rtl/reciprocal.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/equalizer.sv",
    "rtl/estimator_accumulate.sv",
    "rtl/estimator_weight.sv",
    "rtl/estimator.sv",
    "rtl/egress.sv",
    "rtl/capture.sv",
    "rtl/sched.sv",
    "rtl/albite_fde.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "albite_fde_tb",
    "files": ["rtl/models/fakeram7_128x64.sv", "rtl/models/fakeram7_256x32.sv", "tb/albite_fde_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 1,
    "plusargs": ["+test=workload", "+test=latency", "+test=config", "+test=reset", "+test=framing", "+test=numeric", "+test=order", "+test=burst", "+test=repeated_training", "+test=alternating_training", "+test=pairs"]
  },
  "spec": "doc/interface.rst",
  "model": "model/albite_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/albite_fde/setup.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_block_interval", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
