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
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nemunas_wb_tb",
    "files": [
      "rtl/lib/wb_sync.sv",
      "rtl/lib/wb_clock_mux.sv",
      "rtl/top/wb_reset_sync.sv",
      "rtl/top/wb_skid.sv",
      "rtl/top/wb_arbiter.sv",
      "rtl/top/wb_drop.sv",
      "rtl/top/wb_router.sv",
      "rtl/top/wb_release.sv",
      "rtl/top/wb_mbist_ctrl.sv",
      "rtl/top/wb_tap.sv",
      "rtl/top/nemunas_wb.sv",
      "model/wb_model.sv",
      "tb/wb_report.sv",
      "tb/wb_random.sv",
      "tb/wb_traffic.sv",
      "tb/wb_scoreboard.sv",
      "tb/wb_hold_tracker.sv",
      "tb/wb_arbiter_checker.sv",
      "tb/wb_jtag_driver.sv",
      "tb/nemunas_wb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=streams",
      "+test=aging",
      "+test=alu",
      "+test=config",
      "+test=tracker +tracker_entries=96",
      "+test=reset",
      "+test=mbist",
      "+test=mbist_fault +mbist_fault=u_slice_3,u_sram_d5",
      "+test=throughput",
      "+test=workload",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wb_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wb_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fragments_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
