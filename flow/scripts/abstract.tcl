# ---------------------------------------------------------------------------
# abstract.tcl  Block views for the level above
# ---------------------------------------------------------------------------
# Run once per corner: with several corners loaded, every view would take
# the slow corner's clock-to-output and hide hold misses at the top.
source flow/scripts/open.tcl
set corner $::env(VIEW_CORNER)
read_libraries $corner
open_design $build/5_place.odb

# The view leaves out the clock port's driver (see the SDC)
set ::env(TIMING_VIEW) 1
read_constraints func
estimate_parasitics -placement

set kit_corner [dict get {slow SS typical TT fast FF} $corner]
file mkdir $build/views
write_timing_model -library_name ${design}_$kit_corner -cell_name $design $build/views/${design}_$kit_corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
