{
  "top": "prop_tile",
  "files": [
    "rtl/prop_pkg.sv",
    "rtl/prop_tile.sv",
    "rtl/tile_*.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "prop_tile_tb",
    "files": ["tb/prop_ref_pkg.sv", "tb/prop_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile_*.hex"],
    "plusargs": [
      "+test=workload",
      "+test=gappy +seed=2",
      "+test=strips",
      "+test=saturate",
      "+test=classes",
      "+test=inject",
      "+test=late_pair",
      "+test=late_segments",
      "+test=config",
      "+test=reset +seed=3",
      "+test=vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/prop_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/prop_tile.tcl",
    "sdc": ["constraints/prop_tile.flow.sdc"]
  },
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
