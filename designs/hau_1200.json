{
  "top": "hau",
  "files": [
    "rtl/hau_pkg.sv",
    "rtl/hau_reset_sync.sv",
    "rtl/hau_sync.sv",
    "rtl/hau_clock_gate.sv",
    "rtl/hau_sram_bank.sv",
    "rtl/hau_sram_record.sv",
    "rtl/hau_ring.sv",
    "rtl/hau_settings_sync.sv",
    "rtl/hau_input.sv",
    "rtl/hau_prefix.sv",
    "rtl/hau_colsum.sv",
    "rtl/hau_window.sv",
    "rtl/hau_stats.sv",
    "rtl/hau_select.sv",
    "rtl/hau_filter.sv",
    "rtl/hau_peak.sv",
    "rtl/hau_path.sv",
    "rtl/hau_record.sv",
    "rtl/hau_result.sv",
    "rtl/hau.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hau_tb",
    "files": ["tb/hau_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=idle",
      "+test=settings",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=short_first",
      "+test=extremes",
      "+test=framing",
      "+test=scales",
      "+test=random",
      "+test=reset_and_shift"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hau_model.py",
  "macros": ["fakeram_256x128", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pixel_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
