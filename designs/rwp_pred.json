{
  "top": "rwp_pred",
  "files": [
    "rtl/common/rwp_pkg.sv",
    "rtl/common/rwp_clock_gate.sv",
    "rtl/common/rwp_vec_ram.sv",
    "rtl/pred/*.sv"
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
    "top": "rwp_pred_tb",
    "files": [
      "tb/rwp_pred_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=raster +seed=1",
      "+test=raster +seed=2",
      "+test=flags +seed=1",
      "+test=sweep +seed=1",
      "+test=sweep +seed=2",
      "+test=repeat +seed=1",
      "+test=clamp +seed=1",
      "+test=victim +seed=1",
      "+test=idle +seed=1",
      "+test=duplicate +seed=1"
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
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
