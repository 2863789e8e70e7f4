{
  "top": "gup_tile",
  "files": [
    "rtl/gup_pkg.sv",
    "rtl/gup_fma_multiplier.sv",
    "rtl/gup_fma_adder.sv",
    "rtl/gup_fma_lzc.sv",
    "rtl/gup_fma.sv",
    "rtl/gup_rf.sv",
    "rtl/gup_rom.sv",
    "rtl/gup_sgmap.sv",
    "rtl/gup_seed.sv",
    "rtl/gup_rng.sv",
    "rtl/gup_seq.sv",
    "rtl/gup_link_port.sv",
    "rtl/gup_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gup_tile_tb",
    "files": [
      "tb/gup_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=link",
      "+test=slots",
      "+test=beta0",
      "+test=limit",
      "+test=huge",
      "+test=tiny",
      "+test=zeros",
      "+test=inf",
      "+test=reset",
      "+test=relink",
      "+test=extremes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tile_sim.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
