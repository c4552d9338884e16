{
  "top": "corr_tile",
  "files": [
    "rtl/corr_pkg.sv",
    "rtl/corr_clock_gate.sv",
    "rtl/corr_delay_line.sv",
    "rtl/corr_lag.sv",
    "rtl/corr_dump.sv",
    "rtl/corr_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.5, "target_ns": 7.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "corr_tile_tb",
    "files": ["tb/corr_tile_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 2,
    "plusargs": [
      "+test=sustained",
      "+test=random",
      "+test=corners"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/corr_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/corr_tile/settings.tcl", "sdc": ["constraints/corr_tile_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
