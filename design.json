{
  "top": "prop_cluster",
  "files": [
    "rtl/prop_pkg.sv",
    "rtl/prop_cluster.sv",
    "rtl/cluster_*.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/prop_tile.sv",
    "rtl/tile_*.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "cfg_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "prop_cluster_tb",
    "files": ["tb/prop_ref_pkg.sv", "tb/prop_cluster_tb_model.sv", "tb/prop_cluster_tb.sv"],
    "inc": [],
    "data": ["tests/cases/cluster_*.hex"],
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=registers +seed=2",
      "+test=drain,drain_arm",
      "+test=inject,late_lists",
      "+test=capacity",
      "+test=rst_sweep",
      "+test=cfg_rst_sweep",
      "+test=resets +seed=3",
      "+test=enable",
      "+test=abandon"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/prop_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "prop_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/prop_cluster.tcl",
    "sdc": ["constraints/prop_cluster.flow.sdc"]
  },
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
