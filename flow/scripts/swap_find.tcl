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
open_design $build/7_3_eco.odb

# ---- Extracted timing ------------------------------------------------------
# The SPEF comes from a session of its own (extract.tcl)
read_routed_constraints $build/7_3_eco.spef func
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ---- Threshold swaps -------------------------------------------------------
global_route -start_incremental
repair_timing -setup -sequence "vt_swap" -repair_tns 100

# The resizer also takes a larger cell where no faster flavour is left
# (BUFx6f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL on the tile), which overlaps
# its neighbours in a database that is not legalized again. Only a change of
# flavour stays. A faster cell also shortens the hold path through it, so a
# swap that leaves a pin of its cell under 0 ps of hold at either corner
# goes back too.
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
        if {$slack ne "" && $slack ne "INF" && $slack < 0} {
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

# The worst path that misses, as report text, or "" when all meet
proc missing_path {} {
    global boundary_margin boundary_pins
    if {[sta::worst_slack_cmd max] < 0} {
        sta::redirect_string_begin
        report_checks -path_delay max -slack_max 0 -group_path_count 1 -endpoint_path_count 1 \
            -format full -digits 3
        return [sta::redirect_string_end]
    }
    if {$boundary_margin > 0 && [llength $boundary_pins]} {
        set paths [find_timing_paths -path_delay max -through $boundary_pins -group_path_count 1 \
                       -sort_by_slack]
        if {[llength $paths] && [get_property [lindex $paths 0] slack] < $boundary_margin} {
            sta::redirect_string_begin
            report_checks -path_delay max -through $boundary_pins -slack_max $boundary_margin \
                -group_path_count 1 -endpoint_path_count 1 -format full -digits 3
            return [sta::redirect_string_end]
        }
    }
    return ""
}

proc failing_path_cells {text} {
    set cells {}
    foreach {match inst master} [regexp -all -inline -line \
                                      {^\s+\S+\s+\S+\s+[\^v] (\S+)/\S+ \((\S+_ASAP7_75t_L)\)$} $text] {
        if {$inst ni $cells} {
            lappend cells $inst
        }
    }
    return $cells
}

set path_swaps 0
set tried {}
while {[set path_text [missing_path]] ne ""} {
    set progress 0
    foreach name [failing_path_cells $path_text] {
        if {$name in $tried} {
            continue
        }
        lappend tried $name
        set master_object [[$block findInst $name] getMaster]
        if {[$master_object isSequential]} {
            continue
        }
        set master [$master_object getName]
        set faster [regsub {_L$} $master _SL]
        if {[[ord::get_db] findMaster $faster] eq "NULL"} {
            continue
        }
        replace_cell $name $faster
        set hold_ok 1
        foreach pin [get_pins -of_objects [get_cells $name]] {
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack ne "INF" && $slack < 0} {
                set hold_ok 0
            }
        }
        if {!$hold_ok} {
            replace_cell $name $master
            continue
        }
        incr path_swaps
        puts [format "swap_find: %s %s to %s, worst setup %.1f ps" $name $master $faster \
                  [expr {1e12 * [sta::worst_slack_cmd max]}]]
        set progress 1
        break
    }
    if {!$progress} {
        break
    }
}
puts "swap_find: $path_swaps cells on paths under 0 ps swapped to SLVT"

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
puts $report [format "%-22s %.1f ps" swap_setup_before [expr {1e12 * $setup_before}]]
puts $report [format "%-22s %.1f ps" swap_setup_after [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $report [format "%-22s %.1f ps" swap_hold_before [expr {1e12 * $hold_before}]]
puts $report [format "%-22s %.1f ps" swap_hold_after [expr {1e12 * [sta::worst_slack_cmd min]}]]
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
