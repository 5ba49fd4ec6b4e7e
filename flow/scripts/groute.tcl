# ---------------------------------------------------------------------------
# groute.tcl  Global route, repair, antennas and fill
# ---------------------------------------------------------------------------
source flow/scripts/open.tcl
read_libraries {slow fast}
open_design $build/6_cts.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# ---- Layers ----------------------------------------------------------------
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(ROUTING_LAYER_ADJUSTMENT)

# ---- Global route ----------------------------------------------------------
# The tree's non-default rules are taken off its nets. With them, global
# routing dropped the rules one net at a time and ran its congestion
# iterations again after each, and was still running after 21 minutes.
# Timing-driven maze routing reran the timer in every iteration and is left
# off too. The stage stops on overflow (GRT-0116), since detailed routing
# does not converge from it.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
# The nets with the least slack are routed first and given layers by their
# resistance, which keeps the spine's long nets off M2 and M3 (specification,
# long spine wires).
set critical_args {}
if {$::env(GROUTE_CRITICAL_NETS) > 0} {
    set critical_args [list -critical_nets_percentage $::env(GROUTE_CRITICAL_NETS) -resistance_aware]
}
proc route_globally {} {
    global_route -congestion_iterations 30 -verbose {*}$::critical_args \
        -congestion_report_file $::build/reports/groute_congestion.rpt
}
# The critical nets are picked on the tree's placement parasitics
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
route_globally

# ---- Constraints for repair ------------------------------------------------
# Port budgets follow the built tree, and their reference register is picked
# on the routes' parasitics. scan_en stays free as in placement.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ---- Repair on global-route parasitics -------------------------------------
# After each repair the tile is legalized and routed again from the start.
# Legalizing moves most cells a little, and the incremental reroute of all
# those nets had not ended after 15 minutes, where a full route takes 25 s.
# The top's full route takes 15 minutes of congestion passes, so it reroutes
# incrementally.
proc legalize_and_reroute {} {
    if {$::env(GROUTE_INCREMENTAL)} {
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental {*}$::critical_args
    } else {
        detailed_placement
        route_globally
    }
}

estimate_parasitics -global_routing
repair_design
legalize_and_reroute

# Only setup is repaired here. Each hold buffer added in the west strip,
# where the port registers fill 92% of the first 5.4 um, was legalized some
# way off and doubled its wire back through the strip: 650 of them (a
# 7 ps margin) raised the wire length by 14% and the overflow from 0 to
# 1,129, and 284 (a 2 ps margin) by 10% and to 588, all west of x = 16.2
# um. The hold left after the clock tree stage's repair is mended on the
# routed tile.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 {*}[setup_margin_args]
legalize_and_reroute

# A level with room for hold buffers beside its registers sets a margin
if {$::env(GROUTE_HOLD_MARGIN) ne ""} {
    source flow/scripts/hold.tcl
    estimate_parasitics -global_routing
    repair_hold $::env(GROUTE_HOLD_MARGIN) global_routing
    legalize_and_reroute

    # The top's incremental reroute after hold repair left long input nets
    # at up to 533 ps of slew and setup at -94.5 ps, so they are repaired
    # once more.
    estimate_parasitics -global_routing
    repair_design
    repair_timing -setup -repair_tns 100 {*}[setup_margin_args]
    legalize_and_reroute
}

# ---- Antennas --------------------------------------------------------------
# The kit's technology LEF has no antenna rules and its libraries no diode,
# so repair runs only if the check finds something.
if {[check_antennas -report_file $build/reports/groute_antennas.txt]} {
    repair_antennas -iterations 5 -ratio_margin 20
    check_placement -verbose
}

# ---- Fill ------------------------------------------------------------------
# Fill and decap go in ahead of detailed routing, because the decap cells'
# M1 obstructions can break spacing to wires routed before them. Each
# threshold flavour in the tile needs fill of its own implant.
set fill_cells {}
foreach flavour {L SL R} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
require_supplies

# ---- Reports ---------------------------------------------------------------
estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $build/reports/groute_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -digits 1 > $build/reports/groute_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/groute_drv.txt

set cell_area 0.0
set count 0
set hold_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [string match *SPACER [$master getType]]
        || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $build/reports/groute_summary.txt w]
puts $report [format "%-22s %s" design $design]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-22s %.1f ps" setup_wns_$corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    puts $report [format "%-22s %.1f ps" setup_tns_$corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    puts $report [format "%-22s %.1f ps" hold_wns_$corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
puts $report [format "%-22s %d" cells $count]
puts $report [format "%-22s %.1f um2 (no fill, decap or tap)" cell_area $cell_area]
puts $report [format "%-22s %.1f%%" cell_utilization [expr {100.0 * $cell_area / $core_area}]]
puts $report [format "%-22s %d" hold_buffers $hold_buffers]
close $report
puts [exec cat $build/reports/groute_summary.txt]

write_db $build/7_1_groute.odb
write_guides $build/7_1_groute.guide
