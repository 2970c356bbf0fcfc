{
  "top": "hau",
  "files": [
    "build/drill_5x5/rtl/hau_pkg.sv",
    "build/drill_5x5/rtl/hau_reset_sync.sv",
    "build/drill_5x5/rtl/hau_sync.sv",
    "build/drill_5x5/rtl/hau_clock_gate.sv",
    "build/drill_5x5/rtl/hau_sram_bank.sv",
    "build/drill_5x5/rtl/hau_sram_record.sv",
    "build/drill_5x5/rtl/hau_ring.sv",
    "build/drill_5x5/rtl/hau_settings_sync.sv",
    "build/drill_5x5/rtl/hau_input.sv",
    "build/drill_5x5/rtl/hau_prefix.sv",
    "build/drill_5x5/rtl/hau_colsum.sv",
    "build/drill_5x5/rtl/hau_window.sv",
    "build/drill_5x5/rtl/hau_stats.sv",
    "build/drill_5x5/rtl/hau_select.sv",
    "build/drill_5x5/rtl/hau_filter.sv",
    "build/drill_5x5/rtl/hau_peak.sv",
    "build/drill_5x5/rtl/hau_path.sv",
    "build/drill_5x5/rtl/hau_record.sv",
    "build/drill_5x5/rtl/hau_result.sv",
    "build/drill_5x5/rtl/hau.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hau_tb",
    "files": ["tb/hau_tb.sv"],
    "inc": [],
    "data": ["tests/cases/5x5", "tests/drill/5x5"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/5x5",
      "+test=gaps +cases=tests/cases/5x5",
      "+test=idle +cases=tests/cases/5x5",
      "+test=settings +cases=tests/cases/5x5",
      "+test=core_reset +cases=tests/cases/5x5",
      "+test=ring_reset +cases=tests/cases/5x5",
      "+test=short_first +cases=tests/cases/5x5",
      "+test=extremes +cases=tests/cases/5x5",
      "+test=framing +cases=tests/cases/5x5",
      "+test=scales +cases=tests/cases/5x5",
      "+test=random +cases=tests/cases/5x5",
      "+test=drill +cases=tests/drill/5x5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/drill_5x5/model/hau_model.py",
  "macros": ["fakeram_256x128", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pixel_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []},
  "defines": {"HAU_WINDOW": "5"}
}
