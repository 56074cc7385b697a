{
  "top": "kohatu_psu",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "kohatu_psu_tb",
    "files": ["model/psu_model.sv", "tb/kohatu_psu_tb.sv"],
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
  "macros": ["psu_slice", "psu_tracker", "fakeram7_64x256", "fakeregfile_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/kohatu_psu/settings.tcl", "sdc": ["constraints/kohatu_psu.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
