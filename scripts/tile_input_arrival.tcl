# ---------------------------------------------------------------------------
# tile_input_arrival.tcl  Earliest top arrival at the tile input pins
# ---------------------------------------------------------------------------
# Run on the routed top with one corner, e.g.
#   make LEVEL=lsq_top run-script SCRIPT=scripts/tile_input_arrival.tcl ARRIVAL_CORNER=fast ARRIVAL_MODE=func
source flow/scripts/open.tcl
set corner $::env(ARRIVAL_CORNER)
set mode $::env(ARRIVAL_MODE)
read_libraries $corner
open_design $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Earliest (min) or latest (max) arrival at a pin of a transition launched
# by the rising edge of clk, in s
proc arrival {pin side {edges {rise fall}}} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    foreach edge $edges {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp { clk \^} [$path tag]]} {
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

# ---- Tile pins -------------------------------------------------------------
# Each input's earliest arrival is taken against the latest clock edge at its
# tile's clk pin, so the figure is the earliest that the data can come after
# the clock enters the tile.
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lsq_tile"} {
        continue
    }
    set name [$inst getName]
    set clock_edge [arrival [sta::find_pin $name/clk] max rise]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} {
            continue
        }
        set pin [sta::find_pin $name/[$mterm getName]]
        if {$pin eq "NULL"} {
            continue
        }
        set data [arrival $pin min]
        if {$data eq ""} {
            continue
        }
        lappend rows [list [expr {1e12 * ($data - $clock_edge)}] $name/[$mterm getName] [expr {1e12 * $clock_edge}]]
    }
}
set rows [lsort -real -index 0 $rows]
set report [open $build/reports/tile_input_arrival_${mode}_$corner.txt w]
puts $report [format "%-10s %d tile input pins timed, %s at %s" count [llength $rows] $mode $corner]
foreach row [lrange $rows 0 39] {
    lassign $row offset pin clock_edge
    puts $report [format "%9.1f ps  %-44s clk at %.1f ps" $offset $pin $clock_edge]
}
# Distribution by port name without the bit index
set groups [dict create]
foreach row $rows {
    lassign $row offset pin
    regsub {\[\d+\]$} [lindex [split $pin /] end] {} port
    if {![dict exists $groups $port] || [dict get $groups $port] > $offset} {
        dict set groups $port $offset
    }
}
puts $report "earliest by port:"
foreach {port offset} [lsort -stride 2 -index 1 -real [dict get $groups]] {
    puts $report [format "%9.1f ps  %s" $offset $port]
}
close $report
puts [exec cat $build/reports/tile_input_arrival_${mode}_$corner.txt]
