# ---------------------------------------------------------------------------
# eco_setup.tcl  Threshold swaps that mend setup on the routed top
# ---------------------------------------------------------------------------
# A swap keeps the cell's footprint and pins, so the routed wires stand as
# they are. Resizing and buffering at the routed top rerouted 88 nets off
# the layers that global route had chosen by resistance, and extraction
# then read setup 4.7 ps worse than before the ECO. The swaps are found
# here and written to a list, which eco_apply.tcl applies to the routed
# database in a session of its own: the incremental global route that the
# resizer needs drops the detailed wires of every net whose cell changed.
source flow/scripts/open.tcl
read_libraries {slow fast}
open_design $build/7_2_route.odb

# ---- Extracted timing ------------------------------------------------------
# The SPEF comes from a session of its own (extract.tcl)
read_routed_constraints $build/7_2_route.spef func
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set start_slack [sta::worst_slack_cmd max]

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ---- Threshold swaps -------------------------------------------------------
global_route -start_incremental
repair_timing -setup -sequence "vt_swap" -repair_tns 100

# ---- Swap list -------------------------------------------------------------
set swaps [open $build/reports/eco_setup_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "the ECO added $name, which has no route"
    }
    set master [[$inst getMaster] getName]
    if {[dict get $before $name] ne $master} {
        puts $swaps "$name $master"
        incr count
    }
}
close $swaps

set report [open $build/reports/eco_setup.txt w]
puts $report [format "%-22s %.1f ps" setup_before [expr {1e12 * $start_slack}]]
puts $report [format "%-22s %.1f ps" setup_after [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $report [format "%-22s %d" swaps $count]
close $report
puts [exec cat $build/reports/eco_setup.txt]
