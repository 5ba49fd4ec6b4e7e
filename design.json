{
  "top": "lsq_top",
  "files": [
    "rtl/lsq_pkg.sv",
    "rtl/lsq_clock_gate.sv",
    "rtl/lsq_sync.sv",
    "rtl/lsq_tile.sv",
    "rtl/lsq_control.sv",
    "rtl/lsq_search.sv",
    "rtl/lsq_ring.sv",
    "rtl/lsq_reset.sv",
    "rtl/lsq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lsq_tb",
    "files": ["tb/lsq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=virus"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lsq_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/lsq_top/config.mk", "sdc": ["constraints/lsq_top_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Ponomarev, Kucuk and Ghose, Reducing Power Requirements of Instruction Scheduling Through Dynamic Allocation of Multiple Datapath Resources, MICRO-34"]}
}
