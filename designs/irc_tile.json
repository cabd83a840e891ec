{
  "top": "irc_tile",
  "files": [
    "rtl/irc_pkg.sv",
    "rtl/irc_cg.sv",
    "rtl/irc_cordic.sv",
    "rtl/irc_angle.sv",
    "rtl/irc_bp.sv",
    "rtl/irc_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "irc_tile_tb",
    "files": ["tb/irc_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=diag",
      "+test=offdiag_nw",
      "+test=offdiag_se",
      "+test=replay",
      "+test=chain"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/irc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/irc_tile_func.sdc", "constraints/irc_tile_shift.sdc"]},
  "goal": {"figure": "bench_broadcast_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
