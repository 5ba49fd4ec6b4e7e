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
# 1176 ps cycle on each side, so the outside takes 80% (941 ps). The top
# delivers every input at least 50 ps after the clock, since its paths into
# the tile have setup to spare.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.05, 0.941]
output_ns = [0.0, 0.941]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.05, 8.0]
output_ns = [0.0, 8.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

[power]
workload = "test=virus"
mode     = "func"
# Power over the measured window, with every queue full, and not over the fill
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
