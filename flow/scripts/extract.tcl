# ---------------------------------------------------------------------------
# extract.tcl  Parasitics of the routed database
# ---------------------------------------------------------------------------
source flow/scripts/open.tcl
set routed [expr {[info exists ::env(EXTRACT_DB)] ? $::env(EXTRACT_DB) : "7_2_route"}]
read_libraries slow
open_design $build/$routed.odb
extract_routed $build/$routed.spef
