# ---------------------------------------------------------------------------
# eco.tcl  Hold and slew ECO on the routed database
# ---------------------------------------------------------------------------
# Times the routed database on its own extraction, both corners, and mends
# what the routed timing shows and global route could not see:
#  - slew, capacitance and fanout limits, by repair_design;
#  - hold misses between registers (less than ECO_HOLD_MARGIN ps at either
#    corner), by one or more buffers in front of the failing register pin,
#    where that pin's setup slack allows. Paths from input ports are left
#    out: their budget counts from the reference register that the
#    sign-off's own extraction picks, and this session's picks another, which
#    read the tile's port hold 14 ps worse at FF than sign-off (run
#    tile-eco-probe).
# Every cell that was there before keeps its place: the other cells are
# locked while the new and resized ones are legalised. Only the nets whose
# pins changed or moved lose their wires and are routed again, from an
# incremental global route. Setup misses are reported, not mended here.
#
# Not part of the make chain: on the routed tile its detailed route ended
# in a segmentation fault (run tile-eco-probe).
source flow/scripts/open.tcl
source flow/scripts/hold.tcl
read_libraries {slow fast}
open_design $build/7_2_route.odb

set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
# Shift paths get hold repair too, as in the earlier stages
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set margin [expr {double($::env(ECO_HOLD_MARGIN))}]
set hold_cell BUFx2_ASAP7_75t_L

if {![grt::have_routes]} {
    error "7_2_route.odb holds no global routes for an incremental route"
}

# ---- Extracted timing ------------------------------------------------------
proc extract_and_read {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc timing_line {label} {
    set line [format "%-8s" $label]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        append line [format "  setup_%s %7.1f ps  hold_%s %6.1f ps" $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    append line [format "  slew_pins %d  cap_pins %d" $slew $cap]
    return $line
}

extract_and_read $build/eco_before.spef
set summary [list [timing_line before]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_drv_before.txt

# ---- Snapshot --------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *SPACER [$master getType]]} {
        continue
    }
    dict set before [$inst getName] [list [$master getName] {*}[$inst getLocation]]
}

# ---- Edits -----------------------------------------------------------------
remove_fillers
global_route -start_incremental

# Electrical limits
repair_design

# Hold: register pins under the margin at either corner, worst first. A pin
# gets as many buffers as its miss needs at the fast corner's step, while
# its setup slack keeps four times the added delay.
set failing {}
foreach scene {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                      -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port] || [get_property [get_property $path startpoint] is_port]} {
            continue
        }
        set name [get_full_name $pin]
        set slack [get_property $path slack]
        if {![dict exists $failing $name] || [dict get $failing $name] > $slack} {
            dict set failing $name $slack
        }
    }
}
set step 8.0
set added 0
set skipped {}
foreach name [dict keys $failing] {
    set slack [dict get $failing $name]
    set count [expr {int(ceil(($margin - $slack) / $step))}]
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup < 4 * $count * $step} {
        lappend skipped "$name hold [format %.1f $slack] ps setup [format %.1f $setup] ps"
        continue
    }
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $hold_cell -net [get_full_name [get_nets -of_objects $pin]] \
            -load_pins $pin -buffer_name eco_hold
        incr added
    }
}
puts "eco: [dict size $failing] hold pins under $margin ps, $added buffers added, [llength $skipped] left for setup"
foreach line $skipped {
    puts "eco: left $line"
}

# ---- Legalisation of the new and resized cells only ------------------------
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *SPACER [[$inst getMaster] getType]]} {
        continue
    }
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, resized or moved cells lose their wires
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
        lappend changed $inst
        incr moved
    }
}
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $changed] new, resized or moved cells ($moved moved), [dict size $nets] nets to route again"
global_route -end_incremental

# ---- Detailed route of the touched nets ------------------------------------
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $build/reports/eco_antennas.txt]
if {$antenna_violations} {
    error "$antenna_violations antenna violations after the ECO route"
}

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
if {![design_is_routed]} {
    error "the design has unrouted nets after the ECO"
}

# ---- Reports ---------------------------------------------------------------
extract_and_read $build/eco_after.spef
lappend summary [timing_line after]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_drv_after.txt
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -digits 1 > $build/reports/eco_hold_$corner.txt
}
set report [open $build/reports/eco_summary.txt w]
puts $report [join $summary \n]
puts $report [format "hold_pins %d  hold_buffers %d  left_for_setup %d  changed_cells %d  rerouted_nets %d" \
    [dict size $failing] $added [llength $skipped] [llength $changed] [dict size $nets]]
close $report
puts [exec cat $build/reports/eco_summary.txt]

write_db $build/7_3_eco.odb
