{
  "top": "rwp_slice",
  "files": [
    "rtl/common/rwp_pkg.sv",
    "rtl/common/rwp_clock_gate.sv",
    "rtl/common/rwp_bank_ram.sv",
    "rtl/slice/*.sv"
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
    "top": "rwp_slice_tb",
    "files": [
      "tb/rwp_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=12",
      "+test=victim +seed=1",
      "+test=victim +seed=2",
      "+test=victim +seed=3",
      "+test=arbiter +seed=1",
      "+test=kill +seed=1",
      "+test=fill +seed=1",
      "+test=idle +seed=1",
      "+test=reset +seed=1",
      "+test=done_pair +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rwp_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/rwp_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
