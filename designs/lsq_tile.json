{
  "top": "lsq_tile",
  "files": [
    "rtl/lsq_pkg.sv",
    "rtl/lsq_clock_gate.sv",
    "rtl/lsq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "reset_in", "active": "high", "sync": true},
  "bench": {
    "top": "lsq_tb",
    "files": ["rtl/lsq_sync.sv", "rtl/lsq_control.sv", "rtl/lsq_search.sv", "rtl/lsq_ring.sv", "rtl/lsq_reset.sv", "rtl/lsq_top.sv", "tb/lsq_tb.sv"],
    "instance": "dut.u_tile0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=virus"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lsq_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/lsq_tile/config.mk", "sdc": ["constraints/lsq_tile_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
