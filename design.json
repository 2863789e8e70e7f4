{
  "top": "gup_cluster",
  "files": [
    "rtl/gup_pkg.sv",
    "rtl/gup_chunk_pkg.sv",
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
    "rtl/gup_tile.sv",
    "rtl/gup_sync.sv",
    "rtl/gup_clkrst.sv",
    "rtl/gup_bank.sv",
    "rtl/gup_axi.sv",
    "rtl/gup_regs.sv",
    "rtl/gup_pass.sv",
    "rtl/gup_station.sv",
    "rtl/gup_xbar.sv",
    "rtl/gup_sched.sv",
    "rtl/gup_fabric.sv",
    "rtl/gup_cluster.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gup_cluster_tb",
    "files": [
      "sim/fakeram7_2048x39.sv",
      "tb/gup_fabric_model.sv",
      "tb/gup_axi_host.sv",
      "tb/gup_pass_neighbour.sv",
      "tb/gup_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=go_delay",
      "+test=drain_stall",
      "+test=stale_halo",
      "+test=load_during_sweep",
      "+test=back_to_back_halo",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=pass_reset",
      "+test=ecc_inject",
      "+test=beta0_zero_seed",
      "+test=abort"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cluster.py",
  "macros": [
    "fakeram7_2048x39",
    "gup_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "subsweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
