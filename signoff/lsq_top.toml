# ---------------------------------------------------------------------------
# lsq_top.toml  Sign-off configuration of the block top
# ---------------------------------------------------------------------------

include = ["signoff/lsq_top.limits.toml", "signoff/lsq_top.crossings.toml", "signoff/lsq_top.sources.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/lsq_top/1_synth.v"
odb   = "build/lsq_top/6_final.odb"
gds   = "build/lsq_top/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/lsq_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsq_top_shift.sdc"]

[[macro]]
name = "lsq_tile"
lef  = "build/lsq_tile/views/lsq_tile.lef"
gds  = "build/lsq_tile/6_final.gds"
lib  = { slow = "build/lsq_tile/views/lsq_tile_SS.lib", typical = "build/lsq_tile/views/lsq_tile_TT.lib", fast = "build/lsq_tile/views/lsq_tile_FF.lib" }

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
