{
  "top": "muon_sorter",
  "files": [
    "rtl/common/sorter_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.924, "target_ns": 0.924},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "muon_sorter_tb",
    "files": ["tb/muon_sorter_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=boundaries",
      "+test=invalid",
      "+test=weights0",
      "+test=params",
      "+test=clamps",
      "+test=clamped",
      "+test=railoff",
      "+test=resets",
      "+test=registers",
      "+test=cfgbus",
      "+test=masks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/muon_model.py",
  "macros": ["sorter_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/muon_sorter/setup.tcl", "sdc": ["constraints/muon_sorter.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
