{
  "top": "readout_top",
  "files": [
    "rtl/readout_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/bank_slice.sv",
    "rtl/formatter.sv",
    "rtl/readout_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.066667, "target_ns": 1.066667},
    {"port": "cfg_clk", "period_ns": 2.133334, "target_ns": 2.133334}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "readout_tb",
    "files": ["tb/readout_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/readout_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/readout_top/config.mk", "sdc": ["constraints/readout_top_func.sdc"]},
  "goal": {"figure": "bench_stream_utilization_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
