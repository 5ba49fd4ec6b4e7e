# ---------------------------------------------------------------------------
# pin_timing.tcl  Clock, reset and port timing at the block pins
# ---------------------------------------------------------------------------
# Run on the routed top with one corner, e.g.
#   make LEVEL=lsq_top run-script SCRIPT=scripts/pin_timing.tcl TIMING_CORNER=slow
# TIMING_SPEF names the parasitics, by default those that sign-off wrote.
source flow/scripts/open.tcl
set corner $::env(TIMING_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set spef [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF)
                : "[file dirname $build]/signoff/lsq_top/parasitics/$kit_corner.spef"}]
if {![file isfile $spef]} {
    error "no parasitics $spef"
}
read_libraries $corner
open_design $build/6_final.odb
read_routed_constraints $spef func
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Earliest (min) or latest (max) arrival at a pin, in s, of an edge that the
# rising edge of the clock launched, or "" where that clock does not reach
proc arrival {pin side clock {edges {rise fall}}} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    foreach edge $edges {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp " $clock \\^" [$path tag]]} {
                continue
            }
            set time [$path arrival]
            if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
                set found $time
            }
        }
        $paths finish
    }
    return $found
}

proc ps {seconds} {
    format %.1f [expr {1e12 * $seconds}]
}

# Minimum and maximum of a list, or "--" for an empty one
proc spread {values} {
    if {![llength $values]} {
        return [list -- --]
    }
    list [ps [tcl::mathfunc::min {*}$values]] [ps [tcl::mathfunc::max {*}$values]]
}

set report [open $build/reports/pin_timing_$kit_corner.txt w]
puts $report "# Written by scripts/pin_timing.tcl from $build/6_final.odb and $spef, func at $kit_corner"

# ---- Tile clock insertion --------------------------------------------------
# The tile view carries its own insertion from clk to its registers, for the
# rising edge, as the min_clock_tree_path and max_clock_tree_path arcs.
set tile_lib [dict get {SS TILE_SLOW_LIB TT TILE_TYPICAL_LIB FF TILE_FAST_LIB} $kit_corner]
set handle [open $::env($tile_lib)]
set text [read $handle]
close $handle
if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "no time unit in $::env($tile_lib)"
}
set scale [dict get {ps 1e-12 ns 1e-9} $unit]
set arc_pattern {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)}
foreach {kind bound} {min_clock_tree_path min max_clock_tree_path max} {
    set values {}
    foreach {match value} [regexp -all -inline [string map [list KIND $kind] $arc_pattern] $text] {
        lappend values $value
    }
    if {![llength $values]} {
        error "no $kind arc in $::env($tile_lib)"
    }
    set tile_insertion($kind) [expr {$scale * [tcl::mathfunc::$bound {*}$values]}]
}

# ---- Clocks ----------------------------------------------------------------
# Latency from the clock pin: the arrival at each register's clock pin less
# the arrival at the port, early with the 0.95 derate and late with 1.05, as
# sign-off times them. The port is driven by the SDC's BUFx2_ASAP7_75t_R.
set block [ord::get_db_block]
puts $report ""
puts $report [format "%-9s %-28s %6s %10s %10s %10s" clock sinks count early_ps late_ps mean_ps]
foreach clock {clk ring_clk} {
    set port [sta::find_pin $clock]
    set port_early [arrival $port min $clock rise]
    set port_late [arrival $port max $clock rise]
    if {$port_early eq "" || $port_late eq ""} {
        error "$clock reaches no arrival at its own port"
    }
    set early {}
    set late {}
    set middle {}
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set pin_early [arrival $pin min $clock rise]
        set pin_late [arrival $pin max $clock rise]
        if {$pin_early eq "" || $pin_late eq ""} {
            continue
        }
        lappend early [expr {$pin_early - $port_early}]
        lappend late [expr {$pin_late - $port_late}]
        lappend middle [expr {($pin_early - $port_early + $pin_late - $port_late) / 2}]
    }
    if {![llength $early]} {
        error "$clock reaches no register"
    }
    set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
    puts $report [format "%-9s %-28s %6d %10s %10s %10s" $clock "spine registers" [llength $early] \
        [lindex [spread $early] 0] [lindex [spread $late] 1] [ps $mean]]

    # The register that the port budgets count from, as the SDC picked it
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
        error "the constraints picked [llength $chosen] reference registers for $clock"
    }
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    set pin_early [expr {[arrival $pin min $clock rise] - $port_early}]
    set pin_late [expr {[arrival $pin max $clock rise] - $port_late}]
    puts $report [format "%-9s %-28s %6d %10s %10s %10s" $clock "port reference register" 1 \
        [ps $pin_early] [ps $pin_late] [ps [expr {($pin_early + $pin_late) / 2}]]]
    puts $report [format "%-9s   %s" "" [get_full_name $pin]]

    set tile_early {}
    set tile_late {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pin [sta::find_pin [$inst getName]/$clock]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set pin_early [arrival $pin min $clock rise]
        set pin_late [arrival $pin max $clock rise]
        if {$pin_early eq "" || $pin_late eq ""} {
            error "$clock reaches [$inst getName] without an arrival"
        }
        lappend tile_early [expr {$pin_early - $port_early}]
        lappend tile_late [expr {$pin_late - $port_late}]
    }
    if {[llength $tile_early]} {
        puts $report [format "%-9s %-28s %6d %10s %10s" $clock "tile clock pins" [llength $tile_early] \
            [lindex [spread $tile_early] 0] [lindex [spread $tile_late] 1]]
        set inside_early [lmap value $tile_early {expr {$value + $tile_insertion(min_clock_tree_path)}}]
        set inside_late [lmap value $tile_late {expr {$value + $tile_insertion(max_clock_tree_path)}}]
        puts $report [format "%-9s %-28s %6d %10s %10s" $clock "tile registers (view)" [llength $tile_early] \
            [lindex [spread $inside_early] 0] [lindex [spread $inside_late] 1]]
    }
    puts $report [format "%-9s %-28s %6s %10s %10s" $clock "port slew (rise)" "" \
        [ps [[lindex [$port vertices] 0] slew rise min]] \
        [ps [[lindex [$port vertices] 0] slew rise max]]]
}
puts $report [format "%-9s %-28s %6s %10s %10s" tile "insertion in the view" "" \
    [ps $tile_insertion(min_clock_tree_path)] [ps $tile_insertion(max_clock_tree_path)]]

# ---- Resets ----------------------------------------------------------------
# Each reset pin reaches only the data input of its synchronizer's first
# stage. The delay is counted from the pin's own arrival.
puts $report ""
puts $report [format "%-11s %-44s %10s %10s %10s %10s" reset "first stage" early_ps late_ps setup_ps hold_ps]
foreach {port_name clock first_stage} {
    rst_n      clk      {u_reset.u_core_sync.first_stage$_DFF_P_}
    ring_rst_n ring_clk {u_reset.u_ring_sync.first_stage$_DFF_P_}
} {
    set port [sta::find_pin $port_name]
    set data [sta::find_pin $first_stage/D]
    if {$data eq "NULL" || $data eq ""} {
        error "no synchronizer $first_stage"
    }
    set early [expr {[arrival $data min $clock] - [arrival $port min $clock]}]
    set late [expr {[arrival $data max $clock] - [arrival $port max $clock]}]
    set setup [[lindex [find_timing_paths -path_delay max -to $data -group_path_count 1] 0] slack]
    set hold [[lindex [find_timing_paths -path_delay min -to $data -group_path_count 1] 0] slack]
    puts $report [format "%-11s %-44s %10s %10s %10s %10s" $port_name $first_stage \
        [ps $early] [ps $late] [ps $setup] [ps $hold]]
}

# ---- Port slack ------------------------------------------------------------
# Worst setup and hold slack of the paths from each input group and to each
# output group, against the budgets of the functional constraints.
proc worst {kind direction ports} {
    set paths [find_timing_paths -$direction $ports -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return none
    }
    ps [[lindex $paths 0] slack]
}

puts $report ""
puts $report [format "%-32s %-6s %6s %10s %10s" ports dir count setup_ps hold_ps]
foreach {label direction patterns} {
    agu_                    from {agu_*}
    dc_                     from {dc_store_ready dc_miss_start dc_miss_done}
    dc_                     to   {dc_store_valid dc_store_addr* dc_store_mask* dc_store_data*}
    {fwd_, viol_}           to   {fwd_* viol_*}
    {disp_, rob_}           from {disp_valid* disp_store* disp_rob_tag* rob_*}
    disp_                   to   {disp_ready disp_alloc_valid* disp_alloc_index*}
    {ring_, scan_in[6]}     from {ring_rst_n ring_si ring_shift ring_capture ring_update scan_in[6]}
    {ring_so, scan_out[6]}  to   {ring_so scan_out[6]}
    {rst_n}                 from {rst_n}
    {scan_in[5:0]}          from {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
    {scan_out[5:0]}         to   {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
} {
    set ports [get_ports $patterns]
    puts $report [format "%-32s %-6s %6d %10s %10s" $label [dict get {from in to out} $direction] \
        [llength $ports] [worst max $direction $ports] [worst min $direction $ports]]
}

# ---- Scan enable -----------------------------------------------------------
# The func and shift constraints both hold scan_en constant, so neither times
# its tree. The hold is lifted here to measure the delay from the pin to
# every SE pin, which must settle between the last shift and the capture.
unset_case_analysis [get_ports scan_en]
sta::worst_slack_cmd max
set port [sta::find_pin scan_en]
set port_early [arrival $port min clk]
set port_late [arrival $port max clk]
set early {}
set late {}
set tile_early {}
set tile_late {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set se [expr {[$master isBlock] ? "scan_en" : "SE"}]
    if {[$master findMTerm $se] eq "NULL"} {
        continue
    }
    set pin [sta::find_pin [$inst getName]/$se]
    set pin_early [arrival $pin min clk]
    set pin_late [arrival $pin max clk]
    if {$pin_early eq "" || $pin_late eq ""} {
        error "scan_en reaches [$inst getName]/$se without an arrival"
    }
    if {[$master isBlock]} {
        lappend tile_early [expr {$pin_early - $port_early}]
        lappend tile_late [expr {$pin_late - $port_late}]
    } else {
        lappend early [expr {$pin_early - $port_early}]
        lappend late [expr {$pin_late - $port_late}]
    }
}
puts $report ""
puts $report [format "%-9s %-28s %6s %10s %10s" signal sinks count early_ps late_ps]
puts $report [format "%-9s %-28s %6d %10s %10s" scan_en "spine SE pins" [llength $early] \
    [lindex [spread $early] 0] [lindex [spread $late] 1]]
puts $report [format "%-9s %-28s %6d %10s %10s" scan_en "tile scan_en pins" [llength $tile_early] \
    [lindex [spread $tile_early] 0] [lindex [spread $tile_late] 1]]
close $report
puts [exec cat $build/reports/pin_timing_$kit_corner.txt]
