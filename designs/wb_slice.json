{
  "top": "wb_slice",
  "files": [
    "rtl/lib/wb_clock_gate.sv",
    "rtl/lib/wb_sram_64x64.sv",
    "rtl/slice/wb_extend.sv",
    "rtl/slice/wb_tracker.sv",
    "rtl/slice/wb_mbist_engine.sv",
    "rtl/slice/wb_stage_buffer.sv",
    "rtl/slice/wb_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/wb_slice/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
