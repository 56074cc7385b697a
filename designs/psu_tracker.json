{
  "top": "psu_tracker",
  "files": [
    "rtl/psu_tracker*.sv",
    "rtl/psu_rf_128x64.sv",
    "rtl/psu_sram_256x128.sv",
    "rtl/psu_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "psu_tracker_tb",
    "files": ["model/psu_model.sv", "tb/psu_tracker_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=same_signal",
      "+test=same_signal_all",
      "+test=bank_load",
      "+test=ack_bank",
      "+test=increment_first",
      "+test=waiting_head",
      "+test=table_full",
      "+test=arm_zero",
      "+test=underflow",
      "+test=reset",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/psu_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/psu_tracker/settings.tcl", "sdc": ["constraints/psu_tracker.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
