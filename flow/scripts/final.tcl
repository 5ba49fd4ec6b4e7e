# ---------------------------------------------------------------------------
# final.tcl  Final database, extraction and reports
# ---------------------------------------------------------------------------
source flow/scripts/open.tcl
read_libraries {slow fast}
open_design $build/$::env(ROUTED).odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---- Checks ----------------------------------------------------------------
check_placement -verbose
global_connect
require_supplies
set antenna_violations [check_antennas -report_file $build/reports/final_antennas.txt]
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

# ---- Final views -----------------------------------------------------------
# Written ahead of extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# ---- Extracted timing ------------------------------------------------------
# Functional mode as signed off. The kit has one rule set, so every corner
# reads the same SPEF. It is read for each corner by name: read once, it
# left fast-corner hold 6 ps off.
extract_routed $build/6_final.spef
read_routed_constraints $build/6_final.spef func
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $build/reports/final_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -digits 1 > $build/reports/final_hold_$corner.txt
}
report_clock_skew -digits 1 > $build/reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_drv.txt
report_check_types -max_slew -max_count 200 -verbose > $build/reports/final_slew_worst.txt

# ---- Summary ---------------------------------------------------------------
set cell_area 0.0
set count 0
set fill_area 0.0
set hold_buffers 0
set dummy_loads 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {(^|/)(hold|eco_hold)\d} [$inst getName]]} {
        incr hold_buffers
    } elseif {[regexp {(^|/)clkload\d} [$inst getName]]} {
        incr dummy_loads
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *SPACER [$master getType]] || [$master getType] eq "CORE_WELLTAP"} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr count
    }
}

# Markers are counted in the report of the last route of the database: the
# route stage's, the ECO's, or the report of a level's repair step after the
# ECO's route, which the ECO stage removes before it routes. A route that
# left no report is not counted as clean.
set router_markers 0
if {$::env(ROUTED) ne "7_3_eco"} {
    set drc_report route_drc.rpt
} elseif {[file exists $build/reports/eco_repair_drc.rpt]} {
    set drc_report eco_repair_drc.rpt
} else {
    set drc_report eco_drc.rpt
}
if {![file exists $build/reports/$drc_report]} {
    error "no marker report $drc_report of the last route"
}
set handle [open $build/reports/$drc_report]
set router_markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

set report [open $build/reports/final_summary.txt w]
puts $report [format "%-22s %s" design $design]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-22s %.1f ps" setup_wns_$corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    puts $report [format "%-22s %.1f ps" setup_tns_$corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    puts $report [format "%-22s %.1f ps" hold_wns_$corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
puts $report [format "%-22s %d" cells $count]
puts $report [format "%-22s %.1f um2 (no fill, decap or tap)" cell_area $cell_area]
puts $report [format "%-22s %.1f um2" fill_and_tap_area $fill_area]
set core [$block getCoreArea]
puts $report [format "%-22s %.1f%%" cell_utilization \
    [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]]
puts $report [format "%-22s %d" hold_buffers $hold_buffers]
puts $report [format "%-22s %d" dummy_clock_loads $dummy_loads]
puts $report [format "%-22s %d (%s)" router_markers $router_markers $drc_report]
puts $report [format "%-22s %d" antenna_violations $antenna_violations]
close $report
puts [exec cat $build/reports/final_summary.txt]
