{
  "top": "tr_top",
  "files": [
    "rtl/common/asap7/clock_gate.v",
    "rtl/common/asap7/clock_mux.v",
    "rtl/common/asap7/revision_ties.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sync_2ff.v",
    "rtl/common/sram_32x46.v",
    "rtl/common/sram_256x128.v",
    "rtl/common/sram_256x64.v",
    "rtl/lane/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tr_top_tb",
    "files": ["tb/tr_bench_pkg.sv", "tb/tr_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tables.mem", "tests/cases/top"],
    "timescale": "1ns/1ps",
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=hreset",
      "+test=queued",
      "+test=moves",
      "+test=back_to_back",
      "+test=reset_phases",
      "+test=commit_race",
      "+test=registers",
      "+test=restart",
      "+test=slips",
      "+test=handshake"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": ["tr_lane", "fakeram_32x46", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/tr_top/config.mk", "sdc": ["constraints/tr_top.func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
