# ---------------------------------------------------------------------------
# flat_model.tcl  Timing view of a level with tiles, from its netlists flat
# ---------------------------------------------------------------------------
# Run by sta once per corner, after abstract.tcl has written the level's
# extraction, netlist and port limits for that corner. The tiles' views
# take an ideal clock and data edge at each tile pin, and the top's view
# written on them read scan_out setup up to 8.4 ps more optimistic than flat
# timing (run views-top-early). Here every path through a tile is timed on
# the tile's own cells and wires, as flat timing times it.
# sta takes its thread count from -threads, and has no set_thread_count
if {[info commands set_thread_count] eq ""} {
    proc set_thread_count {count} {}
}
source flow/scripts/open.tcl
source flow/scripts/flat_open.tcl
source flow/scripts/view_lib.tcl
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set views $build/views

# The view's output tables are indexed by the load outside, so the SDC's
# output load is taken off before the parasitics are read
read_flat_level $kit_corner
read_view_constraints
set_load 0 [all_outputs]
read_flat_parasitics $kit_corner

set liberty $views/${design}_$kit_corner.lib
write_timing_model -library_name ${design}_$kit_corner -cell_name $design $liberty

# The port limits are those that abstract.tcl read on the level's database
set limits_file $views/${design}_$kit_corner.limits
if {![file isfile $limits_file]} {
    error "no port limits $limits_file"
}
set handle [open $limits_file]
set port_limits [string trim [read $handle]]
close $handle
if {![dict size $port_limits]} {
    error "no port in $limits_file"
}
add_port_limits $liberty $port_limits
report_view $liberty $build/reports/views_$kit_corner.txt
