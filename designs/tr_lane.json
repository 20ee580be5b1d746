{
  "top": "tr_lane",
  "files": [
    "rtl/common/asap7/clock_gate.v",
    "rtl/common/asap7/clock_mux.v",
    "rtl/lane/*.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tr_lane_tb",
    "files": ["tb/tr_bench_pkg.sv", "tb/tr_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tables.mem", "tests/cases/lane"],
    "timescale": "1ns/1ps",
    "seconds": 4,
    "plusargs": [
      "+test=latency",
      "+test=ppm_minus",
      "+test=ppm_plus",
      "+test=restart",
      "+test=swap",
      "+test=start_sweep",
      "+test=reset",
      "+test=first_word",
      "+test=drain",
      "+test=faults",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lane.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tr_lane/config.mk", "sdc": ["constraints/tr_lane.func.sdc"]},
  "goal": {"figure": "bench_loop_latency_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
