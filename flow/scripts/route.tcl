# ---------------------------------------------------------------------------
# route.tcl  Global route, repair, antennas, fill, detailed route
# ---------------------------------------------------------------------------
source flow/scripts/open.tcl
read_libraries {slow fast}
open_design $build/6_cts.odb

# ---- Constraints for repair ------------------------------------------------
# Port budgets follow the built tree. scan_en stays free as in placement.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# ---- Layers ----------------------------------------------------------------
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# ---- Global route ----------------------------------------------------------
# The tree's non-default rules are taken off its nets (81 in the first
# tree). With them, global routing dropped the rules one net at a time and
# ran its congestion iterations again after each, and the stage was still
# in global routing after 21 minutes; without them five iterations took
# 40 s. Timing-driven maze routing reran the
# timer in every iteration and is left off too. Overflow that global
# routing leaves is passed on to the detailed router, whose markers are
# counted in the final report.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
pin_access
global_route -congestion_iterations 30 -critical_nets_percentage 0 -allow_congestion -verbose \
    -congestion_report_file $build/reports/route_congestion.rpt

# ---- Repair on global-route parasitics -------------------------------------
proc legalize_and_reroute {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}

estimate_parasitics -global_routing
repair_design
legalize_and_reroute

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
legalize_and_reroute

# Setup is repaired again once the hold buffers are legalized, and hold
# after that, as in the clock tree stage
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
legalize_and_reroute
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 5
legalize_and_reroute

# ---- Antennas --------------------------------------------------------------
# The kit's technology LEF has no antenna rules and its libraries no diode,
# so repair runs only if the check finds something.
if {[check_antennas -report_file $build/reports/route_antennas_global.txt]} {
    repair_antennas -iterations 5 -ratio_margin 20
    check_placement -verbose
}

# ---- Fill ------------------------------------------------------------------
# Fill and decap go in ahead of detailed routing, because the decap cells'
# M1 obstructions can break spacing to wires routed before them.
set fill_cells {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_L
}
filler_placement $fill_cells
check_placement -verbose
global_connect
require_supplies

# ---- Global-route timing ---------------------------------------------------
estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 \
        -fields {slew cap input_pins fanout} -digits 1 > $build/reports/groute_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 \
        -digits 1 > $build/reports/groute_hold_$corner.txt
}

# ---- Detailed route --------------------------------------------------------
detailed_route -output_drc $build/reports/route_drc.rpt \
    -output_maze $build/reports/route_maze.log \
    -top_routing_layer $top_layer \
    -drc_report_iter_step 5 -verbose 1

set antenna_violations [check_antennas -report_file $build/reports/route_antennas.txt]
if {$antenna_violations} {
    error "$antenna_violations antenna violations after detailed routing"
}

write_db $build/7_route.odb
