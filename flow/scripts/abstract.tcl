# ---------------------------------------------------------------------------
# abstract.tcl  Block views of the routed level for the level above
# ---------------------------------------------------------------------------
# Run once per corner: with several corners loaded, every view would take
# the slow corner's clock-to-output and hide hold misses at the top.
source flow/scripts/open.tcl
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
read_libraries $corner
open_design $build/6_final.odb

# The view leaves out every port driver. write_timing_model counts a
# driver's delay into each arc of the model (6 to 36 ps on the tile's setup
# arcs at SS), and the level above times its own driver once more. The SDC
# skips the clock port's driver itself, and its input drivers are dropped here.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
rename set_driving_cell sdc_driving_cell
proc set_driving_cell {args} {}
read_constraints func
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# ---- Parasitics ------------------------------------------------------------
set views $build/views
file mkdir $views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${design}_$kit_corner.spef
read_spef $views/${design}_$kit_corner.spef

# ---- Views -----------------------------------------------------------------
# A level with tiles sees each tile through the tile's own views here, which
# take an ideal edge at every tile pin; its timing view is written from the
# netlists timed flat instead (flat_model.tcl), after this session.
set flat_view [info exists ::env(TILE_LEF)]
set liberty $views/${design}_$kit_corner.lib
if {!$flat_view} {
    write_timing_model -library_name ${design}_$kit_corner -cell_name $design $liberty
}
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
}

# ---- Port limits ------------------------------------------------------------
# write_timing_model puts no slew or load limit on the pins, so the level
# above would leave a slow edge or an overload at the block's edge
# unrepaired. An input takes the tightest slew limit of its loads less the
# slew that the block's own wire adds to an ideal edge at the pin. An output
# takes its driver's load limit less the block's own wire and loads.
set_load 0 [all_outputs]

# Tightest "limit less value" of one check over a net's pins, or "" for none
proc net_margin {check net} {
    sta::redirect_string_begin
    report_check_types -$check -net $net -max_count 10000 -verbose
    set text [sta::redirect_string_end]
    set label [string map {_ " "} $check]
    set margin ""
    foreach {match limit value} [regexp -all -inline "\n$label +(\\S+)\n\\S+ +(\\S+)\n" $text] {
        if {$margin eq "" || $limit - $value < $margin} {
            set margin [expr {$limit - $value}]
        }
    }
    return $margin
}

set port_limits {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] == 0} {
        continue
    }
    set direction [get_property $port direction]
    set check [dict get {input max_slew output max_capacitance} $direction]
    set margin [net_margin $check $name]
    if {$margin eq ""} {
        error "$name reports no $check limit"
    }
    if {$margin <= 0} {
        error "$name has no room under its $check limit ($margin)"
    }
    dict set port_limits $name [dict get {input max_transition output max_capacitance} $direction] $margin
}

# ---- Limits into the view ---------------------------------------------------
source flow/scripts/view_lib.tcl
if {$flat_view} {
    set handle [open $views/${design}_$kit_corner.limits w]
    puts $handle $port_limits
    close $handle
    exit
}
add_port_limits $liberty $port_limits
report_view $liberty $build/reports/views_$kit_corner.txt
