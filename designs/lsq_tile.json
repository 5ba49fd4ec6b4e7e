{
  "top": "lsq_tile",
  "files": [
    "rtl/lsq_pkg.sv",
    "rtl/lsq_clock_gate.sv",
    "rtl/lsq_tile_load_entry.sv",
    "rtl/lsq_tile_store_entry.sv",
    "rtl/lsq_tile_forward.sv",
    "rtl/lsq_tile_violation.sv",
    "rtl/lsq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "reset_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "lsq_tb",
    "files": [
      "rtl/lsq_sync.sv",
      "rtl/lsq_control_advance.sv",
      "rtl/lsq_control_queue.sv",
      "rtl/lsq_control_drain.sv",
      "rtl/lsq_resize.sv",
      "rtl/lsq_control.sv",
      "rtl/lsq_search_pick.sv",
      "rtl/lsq_search.sv",
      "rtl/lsq_ring.sv",
      "rtl/lsq_reset.sv",
      "rtl/lsq_top.sv",
      "tb/lsq_ref_model.sv",
      "tb/lsq_core_agent.sv",
      "tb/lsq_pins.sv",
      "tb/lsq_bench.sv",
      "tb/lsq_tb.sv"
    ],
    "instance": "dut.u_tile0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=forward +seed=3",
      "+test=violation +seed=5",
      "+test=stall,add_during_misses,cancel_during_misses,stall_clear_during_misses +seed=7",
      "+test=flush +seed=11",
      "+test=resize,retire_dispatch,retire_dispatch_two_early,retire_dispatch_one_early,retire_dispatch_one_late,retire_dispatch_two_late,retire_full_size,retire_empty_queue,retire_empty_bank6,retire_empty_bank5 +seed=13",
      "+test=force +seed=17",
      "+test=ring +seed=19",
      "+test=core_reset +seed=23",
      "+test=ring_reset +seed=29",
      "+test=random +seed=31",
      "+test=random_resize +seed=37"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/lsq_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lsq_tile/config.mk",
    "sdc": [
      "constraints/lsq_tile_func.sdc"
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