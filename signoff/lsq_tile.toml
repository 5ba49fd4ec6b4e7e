# ---------------------------------------------------------------------------
# lsq_tile.toml  Sign-off configuration of the bank tile
# ---------------------------------------------------------------------------

include = ["signoff/lsq_tile.limits.toml", "signoff/lsq_tile.sources.toml"]
design  = "designs/lsq_tile.json"
patience = 2

[files]
synth = "build/lsq_tile/1_synth.v"
odb   = "build/lsq_tile/6_final.odb"
gds   = "build/lsq_tile/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/lsq_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsq_tile_shift.sdc"]

# Tile boundary budget: the tile registers every port and keeps 20% of the
# 1176 ps cycle on each side, so the outside takes 80% (941 ps). The least
# input delay follows the routed top's earliest arrival at FF: 50 ps on the
# search inputs, 0 on the control inputs.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.05, 0.941]
output_ns = [0.0, 0.941]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["reset_in", "bank_*", "scan_*", "test_mode", "alloc_*", "load_free_*", "store_commit_*",
             "store_free_*", "flush_*", "load_head_*", "store_head_*", "drain_*"]
modes     = ["func"]
input_ns  = [0.0, 0.941]
output_ns = [0.0, 0.941]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.05, 8.0]
output_ns = [0.0, 8.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["reset_in", "bank_*", "scan_*", "test_mode", "alloc_*", "load_free_*", "store_commit_*",
             "store_free_*", "flush_*", "load_head_*", "store_head_*", "drain_*"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

[power]
workload = "test=virus"
mode     = "func"
