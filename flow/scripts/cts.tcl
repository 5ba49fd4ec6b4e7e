# ---------------------------------------------------------------------------
# cts.tcl  Clock tree, then setup and hold repair
# ---------------------------------------------------------------------------
source flow/scripts/open.tcl
read_libraries {slow fast}
open_design $build/5_place.odb

# ---- Constraints for repair ------------------------------------------------
# As in placement, scan_en is left free so that the shift paths get hold
# repair, and its setup counts only in shift mode. The platform estimates
# clock wires at 51 ohm/um, and the tree runs on M5 at 19.
proc constrain_for_repair {} {
    read_constraints func
    set_wire_rc -clock -layer M5
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}
constrain_for_repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# ---- Clock gates -----------------------------------------------------------
# The RTL's ICGx1 RVT gate takes 67 ps of enable setup at SS and drives its
# subtree slowly. The search input gates, whose enables come straight from
# the ports, missed that check by 105 ps after the tree. Every gate becomes
# the LVT ICGx4, which has the same function and pins.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set entry_gates {}
set entry_x {}
set entry_y {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        if {[string match g_*_entry* $name]} {
            lappend entry_gates $inst
        }
    } elseif {[string match g_*_entry* $name] && [string match SDF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend entry_x $x
        lappend entry_y $y
    }
}

# Each entry's registers run the tile's full height, so the tree builder
# moves every entry gate to the tile's centre, all twenty within 22 by 20
# um. The gates are set out on a grid over the entry registers instead and
# held there while the tree is built, to keep their current apart.
set x_low [tcl::mathfunc::min {*}$entry_x]
set x_high [tcl::mathfunc::max {*}$entry_x]
set y_low [tcl::mathfunc::min {*}$entry_y]
set y_high [tcl::mathfunc::max {*}$entry_y]
set columns 4
set rows [expr {int(ceil(double([llength $entry_gates]) / $columns))}]
set index 0
foreach inst $entry_gates {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    $inst setLocation [expr {int($x_low + ($column + 0.5) * ($x_high - $x_low) / $columns)}] \
        [expr {int($y_low + ($row + 0.5) * ($y_high - $y_low) / $rows)}]
    incr index
}
set displacement {60 30}
detailed_placement -max_displacement $displacement
foreach inst $entry_gates {
    $inst setPlacementStatus FIRM
}

# ---- Clock tree ------------------------------------------------------------
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement -max_displacement $displacement

# ---- Register branches against the mean -----------------------------------
# The tree builder delays each ungated register tree (the port registers
# behind the bank gate, and the two on the free clock) to its estimate of
# the slowest entry branch. That put them 14 and 27 ps after the registers'
# mean arrival at SS, where the input ports, which have no logic in front of
# most port registers, missed hold by up to 63 ps. Each such delay chain is
# cut back, one buffer at a time from the register end, while its registers'
# mean moves closer to the mean at both corners. Input hold needs no lead
# there, since the top delivers every input 50 ps after the clock.
set port_lead 0.0

proc clock_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    return [$driver getInst]
}

# Register clock pins grouped by the delay buffer nearest above them; a
# clock gate or the clock port ends the search.
proc chain_branches {} {
    set branches [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {[set inst [clock_driver $net]] ne "NULL"} {
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                break
            }
            if {[string match delaybuf* [$inst getName]]} {
                dict lappend branches [$inst getName] $corners
                break
            }
            set net [[$inst findITerm A] getNet]
        }
    }
    return $branches
}

proc branch_offset {samples} {
    set offset {}
    foreach corner {slow fast} {
        set sum 0.0
        foreach sample $samples {
            set sum [expr {$sum + [dict get $sample $corner]}]
        }
        set mean [expr {[mean_clock_arrival clk $corner] * 1e-12}]
        dict set offset $corner [expr {$sum / [llength $samples] - $mean}]
    }
    return $offset
}

proc lead_error {offset} {
    set error 0.0
    dict for {corner value} $offset {
        set error [expr {max($error, abs($value + $::port_lead))}]
    }
    return $error
}

set block [ord::get_db_block]
set trimmed {}
foreach last [dict keys [chain_branches]] {
    set samples [dict get [chain_branches] $last]
    set offset [branch_offset $samples]
    puts [format "branch %s: %d registers, %+.1f ps at SS, %+.1f ps at FF" $last [llength $samples] \
        [expr {1e12 * [dict get $offset slow]}] [expr {1e12 * [dict get $offset fast]}]]
    while {1} {
        set inst [$block findInst $last]
        set above [clock_driver [[$inst findITerm A] getNet]]
        if {$above eq "NULL" || ![string match delaybuf* [$above getName]]} {
            break
        }
        remove_buffers $last
        estimate_parasitics -placement
        set moved [branch_offset [dict get [chain_branches] [$above getName]]]
        if {[lead_error $moved] >= [lead_error $offset]} {
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [[[$above findITerm Y] getNet] getName] \
                -buffer_name $last
            estimate_parasitics -placement
            break
        }
        lappend trimmed $last
        set last [$above getName]
        set offset $moved
    }
}
detailed_placement -max_displacement $displacement

# ---- Scan chains along the tree --------------------------------------------
source flow/scripts/restitch.tcl

# ---- Port budgets against the tree -----------------------------------------
# The SDC measures the port delays from the registers' mean clock arrival
# once the tree is built, so it is read again here.
set ::clock_tree_built 1
constrain_for_repair
set_propagated_clock [all_clocks]

# ---- Repair ----------------------------------------------------------------
# Setup is closed at SS and hold at both corners, with both loaded. The hold
# buffers are inserted over placed cells, and legalizing them moved cells by
# up to 29 um and raised the HPWL by 22%. Setup is therefore repaired again
# on the legalized placement, and hold after that. The hold margin leaves
# room for flat timing, which reads hold inside a block 4 to 6 ps worse.
source flow/scripts/hold.tcl
set hold_margin 7
estimate_parasitics -placement
report_checks -path_delay min -scenes fast -digits 1 > $build/reports/cts_hold_before.txt
repair_timing -setup -repair_tns 100 {*}[setup_margin_args]
repair_hold $hold_margin placement
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 {*}[setup_margin_args]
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
}
report_clock_skew -digits 1 > $build/reports/cts_skew.txt
report_clock_min_period > $build/reports/cts_period.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_drv.txt

# Clock gates, buffers and delay buffers on the 5.4 um grid of the straps
set pitch [expr {5.4 * $dbu}]
set bins [dict create]
set tree_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] && ![regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
        continue
    }
    incr tree_cells
    lassign [$inst getLocation] x y
    dict incr bins "[expr {$x / int($pitch)}] [expr {$y / int($pitch)}]"
}
set crowded [tcl::mathfunc::max {*}[dict values $bins]]

set hold_buffers 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
        dict incr hold_masters [[$inst getMaster] getName]
    }
}

set report [open $build/reports/cts_summary.txt w]
puts $report [format "%-22s %s" design $design]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-22s %.1f ps" setup_wns_$corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    puts $report [format "%-22s %.1f ps" setup_tns_$corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    puts $report [format "%-22s %.1f ps" hold_wns_$corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
puts $report [format "%-22s %d" tree_cells $tree_cells]
puts $report [format "%-22s %d of %d bins" tree_bins_used [dict size $bins] \
    [expr {int(ceil(double([[$block getDieArea] dx]) / $pitch) * ceil(double([[$block getDieArea] dy]) / $pitch))}]]
puts $report [format "%-22s %d (5.4 um square)" tree_cells_per_bin $crowded]
puts $report [format "%-22s %d (%s)" hold_buffers $hold_buffers $hold_masters]
puts $report [format "%-22s %d (%s)" chain_buffers_cut [llength $trimmed] [join $trimmed " "]]
dict for {last offset} [chain_branches] {
    set offset [branch_offset $offset]
    puts $report [format "%-22s %+.1f ps SS, %+.1f ps FF (%s)" branch_offset \
        [expr {1e12 * [dict get $offset slow]}] [expr {1e12 * [dict get $offset fast]}] $last]
}
close $report
puts [exec cat $build/reports/cts_summary.txt]

write_db $build/6_cts.odb
