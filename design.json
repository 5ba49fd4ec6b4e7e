{
  "top": "lsq_top",
  "files": [
    "rtl/lsq_pkg.sv",
    "rtl/lsq_clock_gate.sv",
    "rtl/lsq_sync.sv",
    "rtl/lsq_tile_load_entry.sv",
    "rtl/lsq_tile_store_entry.sv",
    "rtl/lsq_tile_forward.sv",
    "rtl/lsq_tile_violation.sv",
    "rtl/lsq_tile.sv",
    "rtl/lsq_control_advance.sv",
    "rtl/lsq_control_queue.sv",
    "rtl/lsq_control_drain.sv",
    "rtl/lsq_resize.sv",
    "rtl/lsq_control.sv",
    "rtl/lsq_search_pick.sv",
    "rtl/lsq_search.sv",
    "rtl/lsq_ring.sv",
    "rtl/lsq_reset.sv",
    "rtl/lsq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsq_tb",
    "files": [
      "tb/lsq_ref_model.sv",
      "tb/lsq_core_agent.sv",
      "tb/lsq_pins.sv",
      "tb/lsq_bench.sv",
      "tb/lsq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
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
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lsq_ref_model.sv",
  "macros": [
    "lsq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lsq_top/config.mk",
    "sdc": [
      "constraints/lsq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Ponomarev, Kucuk and Ghose, Reducing Power Requirements of Instruction Scheduling Through Dynamic Allocation of Multiple Datapath Resources, MICRO-34"
    ]
  }
}