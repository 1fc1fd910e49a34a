{
  "top": "muon_sorter",
  "files": [
    "build/eco/sector_mask/src/rtl/common/sorter_pkg.sv",
    "build/eco/sector_mask/src/rtl/common/clock_gate.sv",
    "build/eco/sector_mask/src/rtl/common/sync_2ff.sv",
    "build/eco/sector_mask/src/rtl/tile/*.sv",
    "build/eco/sector_mask/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.924,
      "target_ns": 0.924
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "muon_sorter_tb",
    "files": [
      "build/eco/sector_mask/src/tb/muon_sorter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
  "model": "build/eco/sector_mask/src/model/muon_model.py",
  "macros": [
    "sorter_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/sector_mask/eco.tcl",
    "sdc": [
      "constraints/muon_sorter.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
