# ---------------------------------------------------------------------------
# extract.tcl  Parasitics of the routed database
# ---------------------------------------------------------------------------
source flow/scripts/open.tcl
read_libraries slow
open_design $build/7_2_route.odb
extract_routed $build/7_2_route.spef
