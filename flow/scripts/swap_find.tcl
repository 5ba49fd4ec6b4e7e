# ---------------------------------------------------------------------------
# swap_find.tcl  Threshold swaps that mend setup on a routed level
# ---------------------------------------------------------------------------
# A swap keeps the cell's footprint and pins, so the routed wires stand as
# they are. Resizing and buffering at the routed top rerouted 88 nets off
# the layers that global route had chosen by resistance, and extraction
# then read setup 4.7 ps worse than before. The swaps are found here and
# written to a list, which swap_apply.tcl applies in a session of its own:
# the incremental global route that the resizer needs drops the detailed
# wires of every net whose cell changed.
source flow/scripts/open.tcl
read_libraries {slow fast}
# At a level with tiles, min paths take the tiles' early views: the late
# view holds each tile output's latest clock-to-output, and on the top of
# run top-eco-rounds the ECO read the paths out of u_tile1 at +6.3 ps of
# hold at FF that flat timing read at -0.6 ps. The early view's tables lie
# 7.9 to 10.7 ps below the late ones at FF (run views-hold-model).
if {[info exists ::env(TILE_LEF)]} {
    foreach corner {slow fast} {
        read_liberty -corner $corner -min [file rootname $::env(TILE_[string toupper $corner]_LIB)]_early.lib
    }
}
open_design $build/7_3_eco.odb

# ---- Extracted timing ------------------------------------------------------
# The SPEF comes from a session of its own (extract.tcl)
read_routed_constraints $build/7_3_eco.spef func
# Scan hops are timed for hold, as in the ECO, so that a swap that shortens
# one or a slower clock leaf that delays one is seen
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
# Worst slack in ps, from the paths that the steps below act on. After a
# swap in this session sta::worst_slack_cmd read -872 ps on the top where
# the paths and a fresh session read +1.3 ps; it is not used.
proc worst_slack {delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "no $delay path to time"
    }
    return [get_property [lindex $paths 0] slack]
}
set setup_before [worst_slack max]
set hold_before [worst_slack min]

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ---- Threshold swaps -------------------------------------------------------
# The steps below aim at the level's setup target above 0 ps. Sign-off read
# the top of run top-ir-spine-edges, after its ECO, 0.8 ps worse than this
# session's fresh timing on one input path (disp_store[1] to the load
# queue's tail, +0.66 ps here and -0.12 ps there).
set target [expr {double($::env(ECO_SETUP_TARGET))}]
global_route -start_incremental
set margin_args [expr {$target > 0 ? [list -setup_margin $target] : {}}]
repair_timing -setup -sequence "vt_swap" -repair_tns 100 {*}$margin_args

# The resizer times the nets of the cells that it changed on its own
# estimate from the global route, not on the extraction. On a top whose
# extraction read 68 ps worse than its global route, the swaps read
# -1.7 ps here and -7.2 ps on the extraction read again (run
# top-ir-spine-edges). The swaps change no wire, so the extraction is read
# again for every net.
read_spef_corners $build/7_3_eco.spef
puts [format "swap_find: %.1f ps after the resizer's swaps, on the extraction" [worst_slack max]]

# The resizer also takes a larger cell where no faster flavour is left
# (BUFx6f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL on the tile), which overlaps
# its neighbours in a database that is not legalized again. Only a change of
# flavour stays. A faster cell also shortens the hold path through it, so a
# swap that leaves a pin of its cell under the ECO's hold margin at either
# corner goes back too: with a floor of 0 ps, a 2 ps setup target took the
# tile's hold at SS from 5.0 ps to 0.8 ps, where flat timing reads hold
# inside a block 4 to 6 ps worse (run tile-ir-north-pair).
set hold_floor [expr {double($::env(ECO_HOLD_MARGIN))}]
proc footprint {master} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
    return $base
}

set reverted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set old [dict get $before $name]
    if {$old eq $master} {
        continue
    }
    if {[footprint $old] ne [footprint $master]} {
        replace_cell $name $old
        incr reverted
        continue
    }
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $hold_floor} {
            replace_cell $name [dict get $before $name]
            incr reverted
            break
        }
    }
}

# ---- Paths still under 0 ps ------------------------------------------------
# The resizer left the top at -11.5 ps on one endpoint, with LVT cells on
# its path (an OR4x1 at 113.8 ps among them). Each path still under 0 ps on
# the extracted wires, worst first, has its LVT cells outside the clock
# network swapped to SLVT, one path at a time, until it meets; a swap that
# leaves a pin of its cell under 0 ps of hold goes back.
#
# A path launched from a block's output keeps a margin of its own. The
# block's timing view drives its outputs from a delay table into the
# level's load, where the block's own output buffer sees its internal wire
# and the level's wire as one: on the top of run clean-signoff after its
# ECO, flat timing read u_tile4/fwd_young[0] to u_search.fwd_data[52]
# 5.3 ps worse than the views did (run top-eco-markers).
set boundary_margin [expr {double($::env(ECO_BOUNDARY_SETUP_MARGIN))}]
set boundary_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -quiet [$inst getName]/* -filter "direction == output"] {
            lappend boundary_pins $pin
        }
    }
}
puts "swap_find: [llength $boundary_pins] block output pins keep $boundary_margin ps of setup"

# The worst path that misses, or "" when all meet. Endpoints listed in
# ::hopeless, whose paths had no cell left to swap, are passed over: on the
# top of run top-ir-spine-edges the step stopped at its first such path
# (dc_store_ready into the drain's entry registers, all SLVT) with a tile
# output path of 14 LVT cells behind it.
set ::hopeless {}
proc first_open {paths limit} {
    foreach path $paths {
        if {[get_property $path slack] >= $limit} {
            return ""
        }
        if {[get_full_name [get_property $path endpoint]] ni $::hopeless} {
            return $path
        }
    }
    return ""
}
proc missing_path {} {
    global boundary_margin boundary_pins build
    read_spef_corners $build/7_3_eco.spef
    set count [expr {[llength $::hopeless] + 1}]
    set path [first_open [find_timing_paths -path_delay max -group_path_count $count \
                              -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] $::target]
    if {$path ne ""} {
        return $path
    }
    if {$boundary_margin > 0 && [llength $boundary_pins]} {
        return [first_open [find_timing_paths -path_delay max -through $boundary_pins \
                                -group_path_count $count -endpoint_path_count 1 \
                                -unique_paths_to_endpoint -sort_by_slack] $boundary_margin]
    }
    return ""
}

# The path's LVT cells, as pairs of database and timing instances,
# registers left out. Names
# are not parsed from report text: escaped names did not match the database.
proc failing_path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [lindex [get_cells -of_objects $pin] 0]
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [dict exists $cells $inst]} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isSequential] || ![string match *_ASAP7_75t_L [$master getName]]} {
            continue
        }
        lappend cells $inst $cell
    }
    return $cells
}

# ---- Clock leaves of capture misses ---------------------------------------
# A miss whose path has no cell left to swap, such as a tile input port
# straight into its capture register, takes a later capture edge instead,
# as the ECO's leaf step gives it (eco.tcl): the register's leaf buffer takes
# the slower flavour of the same cell, where it drives register clock pins
# only and every path that its registers launch keeps the launch margin.
# The ECO picks its leaves on the timing before its hold buffers and
# reroute; on the tile of commit d2acc18 those moved 14 input capture
# registers (g_store_input[0].data[8] the worst) to -2.2 ps after the ECO.
# The leaf step here sees the final wires. A leaf that leaves a pin of its
# registers under the hold floor goes back.
proc pins_hold_ok {cells} {
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack ne "INF" && $slack < $::hold_floor} {
                return 0
            }
        }
    }
    return 1
}

set leaf_swaps 0
if {$::env(ECO_LEAF_FLAVOUR)} {
    set leaf_launch 20.0
    set leaves [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count 10000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
        set endpoint [get_property $path endpoint]
        if {[get_property $endpoint is_port]} {
            continue
        }
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $endpoint]]/CLK]
        if {$clock_pin eq ""} {
            continue
        }
        set leaf_net [get_nets -of_objects $clock_pin]
        set driver [get_pins -of_objects $leaf_net -filter "direction == output"]
        if {[llength $driver] == 1} {
            dict set leaves [get_full_name [get_cells -of_objects $driver]] $leaf_net
        }
    }
    dict for {leaf leaf_net} $leaves {
        set cell [get_cells $leaf]
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {![regexp {^BUFx.*_ASAP7_75t_L$} $master]} {
            continue
        }
        set slower [regsub {_L$} $master _R]
        if {[[ord::get_db] findMaster $slower] eq "NULL"} {
            continue
        }
        set launch 1e9
        set registers {}
        foreach load [get_pins -of_objects $leaf_net -filter "direction == input"] {
            set register [get_cells -of_objects $load]
            if {[get_name $load] ne "CLK" || ![string match SDF* [get_property $register ref_name]]} {
                set registers {}
                break
            }
            lappend registers $register
            foreach launched [find_timing_paths -from $load -path_delay max] {
                set launch [expr {min($launch, [get_property $launched slack])}]
            }
        }
        if {![llength $registers] || $launch < $leaf_launch} {
            puts [format "swap_find: leaf %s kept (launch margin %.1f ps)" $leaf $launch]
            continue
        }
        replace_cell $cell $slower
        read_spef_corners $build/7_3_eco.spef
        if {![pins_hold_ok $registers]} {
            replace_cell $cell $master
            puts "swap_find: leaf $leaf kept (hold of its registers)"
            continue
        }
        incr leaf_swaps
        puts "swap_find: leaf $leaf $master to $slower"
    }
    puts "swap_find: [dict size $leaves] leaves of capture misses, $leaf_swaps made slower"
}

# ---- Cells of paths still missing ------------------------------------------
set path_swaps 0
set tried {}
while {[set path [missing_path]] ne ""} {
    # The path object goes stale with the first swap or extraction read
    # below (OpenSTA stopped on an assertion reading it afterwards), so its
    # figures are taken now.
    set endpoint [get_full_name [get_property $path endpoint]]
    set path_slack [get_property $path slack]
    set progress 0
    foreach {inst cell} [failing_path_cells $path] {
        set name [$inst getName]
        if {$name in $tried} {
            continue
        }
        lappend tried $name
        set master [[$inst getMaster] getName]
        set faster [regsub {_L$} $master _SL]
        if {[[ord::get_db] findMaster $faster] eq "NULL"} {
            continue
        }
        replace_cell $cell $faster
        read_spef_corners $build/7_3_eco.spef
        if {![pins_hold_ok [list $cell]]} {
            replace_cell $cell $master
            continue
        }
        incr path_swaps
        puts [format "swap_find: %s %s to %s, worst setup %.1f ps" $name $master $faster \
                  [worst_slack max]]
        set progress 1
        break
    }
    if {!$progress} {
        lappend ::hopeless $endpoint
        puts [format "swap_find: no cell left to swap on the path to %s (%.1f ps)" $endpoint $path_slack]
    }
}
puts "swap_find: $path_swaps cells on paths under $target ps swapped to SLVT, [llength $::hopeless] endpoints with none left"

# ---- Swap list -------------------------------------------------------------
set swaps [open $build/reports/eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "the swap step added $name, which has no route"
    }
    set master [[$inst getMaster] getName]
    if {[dict get $before $name] ne $master} {
        puts $swaps "$name $master"
        incr count
    }
}
close $swaps

set report [open $build/reports/eco_swap.txt w]
puts $report [format "%-22s %.1f ps" swap_setup_before $setup_before]
puts $report [format "%-22s %.1f ps" swap_setup_after [worst_slack max]]
puts $report [format "%-22s %.1f ps" swap_hold_before $hold_before]
puts $report [format "%-22s %.1f ps" swap_hold_after [worst_slack min]]
puts $report [format "%-22s %d" swaps $count]
puts $report [format "%-22s %d" swaps_reverted $reverted]
puts $report [format "%-22s %d" path_swaps $path_swaps]
if {[llength $boundary_pins]} {
    set paths [find_timing_paths -path_delay max -through $boundary_pins -group_path_count 1 -sort_by_slack]
    puts $report [format "%-22s %.1f ps (margin %.1f ps)" swap_boundary_setup \
        [get_property [lindex $paths 0] slack] $boundary_margin]
}
close $report
puts [exec cat $build/reports/eco_swap.txt]
