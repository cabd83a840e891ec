{
  "top": "irc_top",
  "files": [
    "rtl/irc_pkg.sv",
    "rtl/irc_cg.sv",
    "rtl/irc_cordic.sv",
    "rtl/irc_angle.sv",
    "rtl/irc_bp.sv",
    "rtl/irc_tile.sv",
    "rtl/irc_rst.sv",
    "rtl/irc_sram_256x32.sv",
    "rtl/irc_sram_64x256.sv",
    "rtl/irc_parser.sv",
    "rtl/irc_inbuf.sv",
    "rtl/irc_loader.sv",
    "rtl/irc_seq.sv",
    "rtl/irc_record.sv",
    "rtl/irc_eig.sv",
    "rtl/irc_mmse.sv",
    "rtl/irc_demap.sv",
    "rtl/irc_tx_slot.sv",
    "rtl/irc_tx.sv",
    "rtl/irc_back.sv",
    "rtl/irc_sts.sv",
    "rtl/irc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "irc_top_tb",
    "files": [
      "tb/sram/fakeram7_256x32.sv",
      "tb/sram/fakeram7_64x256.sv",
      "tb/irc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=evd",
      "+test=blocks",
      "+test=idle",
      "+test=quarter",
      "+test=stalls +seed=1",
      "+test=config +seed=3",
      "+test=errors",
      "+test=resets1",
      "+test=resets2",
      "+test=reset_phases",
      "+test=sweeps"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/irc_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "irc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/irc_top_func.sdc",
      "constraints/irc_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_evd_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
