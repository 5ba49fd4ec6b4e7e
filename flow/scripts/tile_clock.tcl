# ---------------------------------------------------------------------------
# tile_clock.tcl  Clock arrival of the tiles' registers, seen from the top
# ---------------------------------------------------------------------------
# Sourced by the top's clock tree stage and by the ECO of a level with
# tiles. A tile's registers are clocked at its pin's arrival plus the view's
# clock tree delay, the mean of its min and max clock tree paths.

# {corner ps}: the view's clock tree delay at each loaded corner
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

# {tile clock pin {corner ps}}: each tile's registers against the mean
# arrival of this level's own registers, negative where the tile leads
proc tile_register_offsets {} {
    set tree [tile_tree_delay]
    set means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
    set offsets {}
    foreach pin [get_pins u_tile*/clk] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        foreach corner {slow fast} {
            dict set offsets [get_full_name $pin] $corner [expr {[sta::time_sta_ui [dict get $arrivals clk $corner]] \
                + [dict get $tree $corner] - [dict get $means $corner]}]
        }
    }
    return $offsets
}

# Registers of one tile, counted in its netlist view
proc tile_register_count {} {
    set handle [open $::env(TILE_NETLIST)]
    set count [regexp -all -line {^\s*(SDF|DFF|ASYNC_DFF)\S*_ASAP7_75t_\S+\s} [read $handle]]
    close $handle
    if {!$count} {
        error "no register in the tile's netlist view $::env(TILE_NETLIST)"
    }
    return $count
}

# Registers of clk at this level, the tiles left out
proc level_register_count {} {
    lassign [::clock_arrival::measure clk] name pins means
    return [dict size $pins]
}

# {corner ps}: the shift of the mean clock arrival of all registers of the
# block, the tiles' own included, from the mean of this level's registers.
# Timed flat, the port budgets count from the register nearest that mean.
proc flat_mean_shift {} {
    set offsets [tile_register_offsets]
    set tile_count [tile_register_count]
    set total [expr {[level_register_count] + $tile_count * [dict size $offsets]}]
    set shift {}
    foreach corner {slow fast} {
        set sum 0.0
        dict for {pin corners} $offsets {
            set sum [expr {$sum + $tile_count * [dict get $corners $corner]}]
        }
        dict set shift $corner [expr {$sum / $total}]
    }
    return $shift
}
