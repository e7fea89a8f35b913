{
  "top": "rwp_pred",
  "files": [
    "build/b0/rtl/common/rwp_pkg.sv",
    "build/b0/rtl/common/rwp_clock_gate.sv",
    "build/b0/rtl/common/rwp_vec_ram.sv",
    "build/b0/rtl/pred/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rwp_tb",
    "files": [
      "build/b0/rtl/common/rwp_sync.sv",
      "build/b0/rtl/common/rwp_reset_sync.sv",
      "build/b0/rtl/common/rwp_bank_ram.sv",
      "build/b0/rtl/common/rwp_rob_ram.sv",
      "build/b0/rtl/slice/*.sv",
      "build/b0/rtl/top/*.sv",
      "build/b0/tb/rwp_tb_pkg.sv",
      "build/b0/tb/rwp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/rwp_*.hex"
    ],
    "instance": "dut.u_pred",
    "plusargs": [
      "+test=workload",
      "+test=independent",
      "+test=conflict",
      "+test=axi_order",
      "+test=invalidate",
      "+test=quota",
      "+test=core_reset",
      "+test=noc_reset",
      "+test=pending_scores",
      "+test=protect",
      "+test=config",
      "+test=edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rwp_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/rwp_pred_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_rows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
