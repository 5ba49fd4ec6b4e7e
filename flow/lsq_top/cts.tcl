# ---------------------------------------------------------------------------
# cts.tcl  Top clock trees with the tiles' insertion delay
# ---------------------------------------------------------------------------
source flow/scripts/open.tcl
read_libraries {slow fast}
open_design $build/5_place.odb

# ---- Constraints for repair ------------------------------------------------
# As in placement, scan_en is left free so that the shift paths get hold
# repair, and its setup counts only in shift mode.
proc constrain_for_repair {} {
    read_constraints func
    set_wire_rc -clock -layer M5
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}
constrain_for_repair

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# ---- Clock trees -----------------------------------------------------------
# The tiles' clock pins are sinks whose Liberty view carries the tile's own
# tree as its clock tree path, and the builder counts that delay in, so that
# the tile registers and the spine's registers are clocked together. Leaves
# of 24 registers within 30 um left two BUFx8 leaves with 20 and 23 fF of
# load and up to 76 ps of slew at TT, so the top's leaves are smaller.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
    -repair_clock_nets
set_propagated_clock [all_clocks]
set displacement {60 30}
estimate_parasitics -placement
detailed_placement -max_displacement $displacement

# ---- Tile clock drivers ----------------------------------------------------
# The macro tree reached each tile's clock pin (10.7 fF) over a long leaf
# with 170 ps of slew, which the views' clock-to-output arcs, written for
# a sharp edge, leave out (22.5 ps on fwd_hit[1]). Each pin gets a driver of
# its own beside it.
set dbu [$block getDbUnitsPerMicron]
foreach pin [get_pins u_tile*/clk] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set tile [get_name [get_cells -of_objects $pin]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${tile}_clock_driver -net_name ${tile}_clock
}
detailed_placement -max_displacement $displacement
estimate_parasitics -placement

# ---- Port budgets against the tree -----------------------------------------
set ::clock_tree_built 1
constrain_for_repair
set_propagated_clock [all_clocks]

# ---- Tile clock offset -----------------------------------------------------
# A tile's registers are clocked at its pin's arrival plus the view's clock
# tree delay, the mean of its min and max clock tree paths. The offset from
# the spine registers' mean arrival is reported for each tile and corner.
proc tile_tree_delay {} {
    set paths {}
    foreach corner {slow fast} {
        set key [string toupper $corner]
        set text [exec cat $::env(TILE_${key}_LIB)]
        set values {}
        foreach type {min_clock_tree_path max_clock_tree_path} {
            if {![regexp "timing_type : $type;.*?values\\(\"(\[0-9.\]+)\"" $text -> value]} {
                error "no $type in the tile's $corner view"
            }
            lappend values $value
        }
        dict set paths $corner [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
    }
    return $paths
}

proc tile_offsets {file} {
    set tree [tile_tree_delay]
    set means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
    set report [open $file w]
    set lines {}
    foreach pin [get_pins u_tile*/clk] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        set line [format "%-14s" [get_full_name $pin]]
        foreach corner {slow fast} {
            set arrival [sta::time_sta_ui [dict get $arrivals clk $corner]]
            set offset [expr {$arrival + [dict get $tree $corner] - [dict get $means $corner]}]
            append line [format "  %s pin %6.1f ps, registers %+6.1f ps" $corner $arrival $offset]
        }
        lappend lines $line
    }
    puts $report [join [lsort $lines] \n]
    close $report
}
estimate_parasitics -placement
tile_offsets $build/reports/cts_tile_offsets_tree.txt

proc tile_offset_slow {} {
    set tree [dict get [tile_tree_delay] slow]
    set mean [mean_clock_arrival clk slow]
    set offsets {}
    foreach pin [get_pins u_tile*/clk] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict set offsets [get_full_name $pin] [expr {[sta::time_sta_ui [dict get $arrivals clk slow]] + $tree - $mean}]
    }
    return $offsets
}

# ---- Tile balance ----------------------------------------------------------
# The builder's macro tree reaches the tiles of the middle rows about 40 ps
# before those of the end rows. A buffer is put in front of each tile pin
# that lags the latest tile by more than the step, until none does, so
# that the boundary paths of every tile see the same skew.
set step 12.0
for {set round 0} {$round < 4} {incr round} {
    set offsets [tile_offset_slow]
    set latest [tcl::mathfunc::max {*}[dict values $offsets]]
    set early {}
    dict for {name offset} $offsets {
        if {$offset < $latest - $step} {
            lappend early $name
        }
    }
    if {![llength $early]} {
        break
    }
    foreach name $early {
        set pin [get_pins $name]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $pin]] \
            -load_pins $pin -buffer_name tile_clock_delay
    }
    detailed_placement -max_displacement $displacement
    estimate_parasitics -placement
}
tile_offsets $build/reports/cts_tile_offsets_balanced.txt

# ---- Register tree delay ---------------------------------------------------
# The tiles' registers lead the spine's by 10 ps or more at SS, as in the
# tree of the first routed top, where the forward results leave the tiles.
# The spine's register tree gets buffers at its root until they do.
proc mean_tile_offset {} {
    set offsets [dict values [tile_offset_slow]]
    set sum 0.0
    foreach offset $offsets {
        set sum [expr {$sum + $offset}]
    }
    return [expr {$sum / [llength $offsets]}]
}
set tile_lead -10.0
set register_delays 0
estimate_parasitics -placement
while {[mean_tile_offset] > $tile_lead && $register_delays < 6} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net clk_regs -buffer_name register_tree_delay
    detailed_placement -max_displacement $displacement
    estimate_parasitics -placement
    incr register_delays
}
puts [format "register tree: %d delay buffers, tiles' mean offset %+.1f ps at SS" $register_delays [mean_tile_offset]]

# ---- Repair ----------------------------------------------------------------
source flow/scripts/hold.tcl
set hold_margin 10
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_hold $hold_margin placement
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
repair_hold $hold_margin placement
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose
global_connect
require_supplies

# ---- Reports ---------------------------------------------------------------
estimate_parasitics -placement
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $build/reports/cts_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -digits 1 > $build/reports/cts_hold_$corner.txt
    report_checks -path_delay max -scenes $corner -through [get_pins u_tile*/*] -group_path_count 5 \
        -format full_clock_expanded -digits 1 > $build/reports/cts_boundary_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -through [get_pins u_tile*/*] -group_path_count 5 \
        -format full_clock_expanded -digits 1 > $build/reports/cts_boundary_hold_$corner.txt
}
report_clock_skew -digits 1 > $build/reports/cts_skew.txt
tile_offsets $build/reports/cts_tile_offsets.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_drv.txt

set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}

set report [open $build/reports/cts_summary.txt w]
puts $report [format "%-22s %s" design $design]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-22s %.1f ps" setup_wns_$corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    puts $report [format "%-22s %.1f ps" setup_tns_$corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    puts $report [format "%-22s %.1f ps" hold_wns_$corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    puts $report [format "%-22s %.1f ps" clk_mean_$corner [mean_clock_arrival clk $corner]]
}
puts $report [format "%-22s %d" hold_buffers $hold_buffers]
close $report
puts [exec cat $build/reports/cts_summary.txt]

write_db $build/6_cts.odb
