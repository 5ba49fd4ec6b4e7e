# ---------------------------------------------------------------------------
# handoff_sdc.tcl  Routed level's constraints written as plain SDC
# ---------------------------------------------------------------------------
# The project's SDC picks the reference register of its port budgets when
# it is read, with at_mean_arrival from the sign-off installation's sdc.tcl.
# Read here on the extracted tree at both corners, as the final stage reads
# it, and written back, every budget names its register and the file sources
# nothing.
source flow/scripts/open.tcl
set mode $::env(VIEW_MODE)
read_libraries {slow fast}
open_design $build/6_final.odb
read_routed_constraints $build/6_final.spef $mode

file mkdir $build/views
write_sdc -no_timestamp $build/views/${design}_$mode.sdc
puts "handoff_sdc: $build/views/${design}_$mode.sdc"
