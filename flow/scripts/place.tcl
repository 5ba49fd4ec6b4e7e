# ---------------------------------------------------------------------------
# place.tcl  Global placement, scan stitching, repair, legalization
# ---------------------------------------------------------------------------
source flow/scripts/open.tcl
read_libraries slow
open_design $build/4_scan.odb
read_constraints func
require_constrained

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---- Cell and layer choice -------------------------------------------------
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25

# ---- Global placement ------------------------------------------------------
# The target density is the movable cells' share of the free core area plus
# a margin, unless the level sets its own.
set movable_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        set fixed_area [expr {$fixed_area + $area}]
    } else {
        set movable_area [expr {$movable_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$::env(PLACE_DENSITY) ne ""} {
    set density $::env(PLACE_DENSITY)
} else {
    set density [expr {min(0.92, $movable_area / ($core_area - $fixed_area) + $::env(PLACE_DENSITY_ADDON))}]
}
global_placement -timing_driven -routability_driven -density $density

# ---- Scan chains -----------------------------------------------------------
source flow/scripts/stitch.tcl

# ---- Tie cells -------------------------------------------------------------
# Synthesis gives each constant one tie cell. At the top, two of them drove
# the 24 bank_id pins of the tiles across 400 um, at up to 1.7 ns of slew.
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# ---- Port buffers ----------------------------------------------------------
# buffer_ports passes over the inputs held by case analysis, so test_mode
# gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set test_net [[$block findBTerm test_mode] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$test_net getName] \
    -buffer_name test_mode_port_buffer -net_name test_mode_buffered

# ---- Scan enable tree ------------------------------------------------------
# Left to repair_design, scan_en was buffered along its Steiner trunk and
# reached the far SE pins through 63 buffers in series. Where the level asks
# for it, a tree is built ahead of repair instead: leaf buffers for each
# square of SE pins, branch buffers for each larger square of leaves, and a
# port buffer. A square's pins are split west to east into groups of at most
# 24, since the south band's registers put up to 150 SE pins in one 30 um
# square, at 510 ps of slew on one leaf.
proc buffer_groups {net pitch cell prefix {group_limit 24}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set step [expr {$pitch * $dbu}]
    set squares {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        dict lappend squares "[expr {int($x / $step)}] [expr {int($y / $step)}]" [list $pin $x $y]
    }
    set count 0
    dict for {key members} $squares {
        if {[llength $members] < 2} {
            continue
        }
        set members [lsort -real -index 1 $members]
        set groups [expr {int(ceil([llength $members] / double($group_limit)))}]
        set size [expr {int(ceil(double([llength $members]) / $groups))}]
        for {set first 0} {$first < [llength $members]} {incr first $size} {
            set pins {}
            set x 0.0
            set y 0.0
            foreach member [lrange $members $first [expr {$first + $size - 1}]] {
                lassign $member pin pin_x pin_y
                lappend pins $pin
                set x [expr {$x + $pin_x}]
                set y [expr {$y + $pin_y}]
            }
            set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
            insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location $location \
                -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
            incr count
        }
    }
    return $count
}

if {$::env(SCAN_ENABLE_TREE)} {
    set scan_net [[[$block findBTerm scan_en] getNet] getName]
    set leaves [buffer_groups $scan_net 30 BUFx6f_ASAP7_75t_L scan_en_leaf]
    set branches [buffer_groups $scan_net 110 BUFx12f_ASAP7_75t_L scan_en_branch]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $scan_net \
        -buffer_name scan_en_port_buffer -net_name scan_en_buffered
    puts "scan_en tree: $leaves leaves, $branches branches"
}

# ---- Port fanout trees -----------------------------------------------------
# An input port that enables a whole row of port registers gets a tree of
# its own ahead of repair: a leaf buffer for each group of at most 12 loads
# in a 6 um square, driven from the port buffer. Left to repair_design, the
# tile's store_valid[0] reached 38 of its 265 loads from one BUFx24 spread
# over the port registers, at 100 ps of slew and 31 ps of wire at the far
# loads, and missed setup by 14 ps at global route (run tile-ir-m6-centre).
# repair_design and repair_timing size the tree's buffers afterwards.
set fanout_trees 0
foreach pattern $::env(PORT_FANOUT_TREES) {
    set matched 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        incr matched
        # Synthesis left one to four buffers under each such port. They go,
        # with any below them, and the loads hang from one port buffer.
        set port_net [$bterm getNet]
        set pending [list $port_net]
        set sinks {}
        set buffers {}
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend buffers $inst
                    lappend pending [[$inst findITerm Y] getNet]
                } else {
                    lappend sinks $iterm
                }
            }
        }
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $port_net
        }
        foreach inst $buffers {
            set out [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
                odb::dbNet_destroy $out
            }
        }
        set box [$bterm getBBox]
        set prefix [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]fanout
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$port_net getName] \
            -location [list [expr {([$box xMax] + 2 * $dbu) / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
            -buffer_name ${prefix}_root -net_name ${prefix}_net
        # insert_buffer keeps the loads on the old net, under the new buffer
        set net [[[lindex [[$bterm getNet] getITerms] 0] getInst] findITerm Y]
        set net [$net getNet]
        if {[llength [[$bterm getNet] getITerms]] != 1 || [llength [$net getITerms]] != [llength $sinks] + 1} {
            error "the port buffer of [$bterm getName] does not drive its [llength $sinks] loads"
        }
        set leaves [buffer_groups [$net getName] 6 BUFx4f_ASAP7_75t_L $prefix 12]
        puts "fanout tree of [$bterm getName]: [llength $sinks] loads, [llength $buffers] buffers removed, $leaves leaf buffers"
        incr fanout_trees
    }
    if {!$matched} {
        error "PORT_FANOUT_TREES pattern $pattern matches no port"
    }
}

# ---- Constraints for repair ------------------------------------------------
# The scan enable is left free in the flow, so that its tree is buffered and
# the shift paths get hold repair. Its setup paths count only in shift mode.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# test_mode is held by case analysis in both modes, which repair_design
# takes as a constant net to leave alone. Freed here, with no path timed
# from it, it gets a buffer tree for slew.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# ---- Repair ----------------------------------------------------------------
# Repair buffers long wires where they run, over a tile too; the legalizer
# may move them 60 um, beyond half a tile's width, to reach a row beside it.
set displacement {60 30}
set wire_args {}
if {$::env(MAX_WIRE_LENGTH) ne ""} {
    set wire_args [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
}
estimate_parasitics -placement
repair_design {*}$wire_args
detailed_placement -max_displacement $displacement

# The tree below the port buffer is kept as built, so that hold repair adds
# delay only on the port net, ahead of every SE pin alike.
if {$::env(SCAN_ENABLE_TREE)} {
    set tree_nets {}
    set pending {}
    foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            error "a buffer of the scan_en tree drives no net"
        }
        lappend tree_nets [$net getName]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    set_dont_touch [get_nets $tree_nets]
    puts "scan_en tree: [llength $tree_nets] nets kept"
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose
global_connect
require_supplies

# ---- Reports ---------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $build/reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_drv.txt

set placed_area 0.0
set count 0
set flavour [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt] && [$master getType] eq "CORE"} {
        dict incr flavour $vt
        incr count
    }
}

set report [open $build/reports/place_summary.txt w]
puts $report [format "%-22s %s" design $design]
puts $report [format "%-22s %.1f ps" setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $report [format "%-22s %.1f ps" setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $report [format "%-22s %.1f ps (ideal clocks)" hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $report [format "%-22s %d" cells $count]
puts $report [format "%-22s %.1f um2" area $placed_area]
puts $report [format "%-22s %.2f %% (cells, taps and tiles over the core)" utilization [expr {100.0 * $placed_area / $core_area}]]
foreach vt {L SL R} {
    puts $report [format "%-22s %d (%.1f %%)" cells_$vt [dict get $flavour $vt] [expr {100.0 * [dict get $flavour $vt] / $count}]]
}
close $report
puts [exec cat $build/reports/place_summary.txt]

write_db $build/5_place.odb
write_verilog $build/5_place.v
