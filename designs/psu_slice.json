{
  "top": "psu_slice",
  "files": [
    "rtl/psu_slice.sv",
    "rtl/psu_slice_builder.sv",
    "rtl/psu_slice_crossbar.sv",
    "rtl/psu_slice_intake.sv",
    "rtl/psu_slice_output.sv",
    "rtl/psu_slice_pick.sv",
    "rtl/psu_slice_staging.sv",
    "rtl/psu_slice_update.sv",
    "rtl/psu_sram_64x256.sv",
    "rtl/psu_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "kohatu_psu_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/kohatu_psu.sv",
      "rtl/psu_top_*.sv",
      "rtl/psu_sync.sv",
      "rtl/psu_reset_sync.sv",
      "rtl/psu_tracker*.sv",
      "rtl/psu_rf_128x64.sv",
      "rtl/psu_sram_256x128.sv",
      "model/psu_model.sv",
      "tb/kohatu_psu_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=signal_loop",
      "+test=same_line",
      "+test=credits",
      "+test=credits_early",
      "+test=single_slice",
      "+test=held_arm",
      "+test=registers",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/psu_model.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/psu_slice/settings.tcl", "sdc": ["constraints/psu_slice.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
