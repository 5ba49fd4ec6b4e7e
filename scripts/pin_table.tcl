# ---------------------------------------------------------------------------
# pin_table.tcl  Block pins by edge and layer
# ---------------------------------------------------------------------------
# openroad -exit -no_init -no_splash scripts/pin_table.tcl, with PIN_DESIGN
# (a routed .odb) and PIN_REPORT (the text file to write).
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set design_path [setting PIN_DESIGN]
set report_path [setting PIN_REPORT]
if {![file isfile $design_path]} {
    error "no design file $design_path"
}
read_db $design_path

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
    expr {double($value) / $::dbu}
}

# ---- Signal pins -----------------------------------------------------------
# Each signal port has exactly one pin shape on the die edge, and a pin that
# lies elsewhere stops the table rather than going unlisted.
set pins {}
set shapes {}
set supplies {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend supplies [list [$bterm getName] [[$box getTechLayer] getName]] \
                    [format "%.3f x %.3f um" [um [$box getDX]] [um [$box getDY]]]
            }
        }
        continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        error "$name has [llength $bpins] pins"
    }
    set boxes [[lindex $bpins 0] getBoxes]
    if {[llength $boxes] != 1} {
        error "$name has [llength $boxes] pin shapes"
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
        error "$name lies on no die edge"
    }
    if {![regexp {^(\w+)(\[(\d+)\])?$} $name -> bus - bit]} {
        error "cannot read the port name $name"
    }
    lappend pins [list $edge $position $layer $bus $bit [$bterm getIoType]]
    dict set shapes $layer [format "%.3f x %.3f um" [um [$box getDX]] [um [$box getDY]]]
}
if {![llength $pins]} {
    error "no signal pins in $design_path"
}

# ---- Runs of one port along each edge --------------------------------------
# Pins of one port along an edge form a run, with its bits, its span and its
# pins on each layer. Pins go to the nearest free track of alternating
# layers, so a neighbour's pin can land among a run's own. A pin therefore
# joins its port's latest run while that run ended at most three pins back.
set run_reach 3

proc bit_ranges {bits} {
    if {[lindex $bits 0] eq ""} {
        return ""
    }
    set bits [lsort -integer $bits]
    set ranges {}
    set first [lindex $bits 0]
    set last $first
    foreach bit [lrange $bits 1 end] {
        if {$bit == $last + 1} {
            set last $bit
            continue
        }
        lappend ranges [expr {$first == $last ? $first : "$last:$first"}]
        set first $bit
        set last $bit
    }
    lappend ranges [expr {$first == $last ? $first : "$last:$first"}]
    return "\[[join [lreverse $ranges] ,]\]"
}

set report [open $report_path w]
puts $report "# Written by scripts/pin_table.tcl from $design_path"
puts $report [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
dict for {layer size} $shapes {
    puts $report [format "pin shape %-3s %s" $layer $size]
}

puts $report ""
puts $report [format "%-6s %-6s %6s %6s %6s" edge layer pins inputs outputs]
set totals {}
foreach edge {south north west east} {
    foreach layer [lsort [dict keys $shapes]] {
        set selected [lsearch -all -inline -index 0 [lsearch -all -inline -index 2 $pins $layer] $edge]
        if {![llength $selected]} {
            continue
        }
        set inputs [llength [lsearch -all -index 5 $selected INPUT]]
        set outputs [llength [lsearch -all -index 5 $selected OUTPUT]]
        puts $report [format "%-6s %-6s %6d %6d %6d" $edge $layer [llength $selected] $inputs $outputs]
        dict incr totals pins [llength $selected]
    }
}
puts $report [format "%-13s %6d" total [dict get $totals pins]]

puts $report ""
puts $report [format "%-6s %-6s %6s  %s" supply layer pins shapes]
dict for {key sizes} $supplies {
    puts $report [format "%-6s %-6s %6d  %s" {*}$key [llength $sizes] [join [lsort -unique $sizes] ", "]]
}

foreach edge {south north west east} {
    set along [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]]
    if {![llength $along]} {
        continue
    }
    puts $report ""
    puts $report [format "%-6s %-24s %-18s %5s %17s  %s" $edge port bits pins "span (um)" layers]
    set runs {}
    set index 0
    foreach pin $along {
        set bus [lindex $pin 3]
        set joined 0
        for {set r [expr {[llength $runs] - 1}]} {$r >= 0} {incr r -1} {
            lassign [lindex $runs $r] run_bus last members
            if {$run_bus eq $bus && $index - $last <= $run_reach} {
                lset runs $r [list $bus $index [concat $members [list $pin]]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend runs [list $bus $index [list $pin]]
        }
        incr index
    }
    foreach run $runs {
        lassign $run bus - members
        set layer_counts {}
        foreach member $members {
            dict incr layer_counts [lindex $member 2]
        }
        set positions [lmap member $members {lindex $member 1}]
        puts $report [format "%-6s %-24s %-18s %5d %8.3f %8.3f  %s" "" $bus \
            [bit_ranges [lmap member $members {lindex $member 4}]] [llength $members] \
            [um [tcl::mathfunc::min {*}$positions]] [um [tcl::mathfunc::max {*}$positions]] \
            [join [lmap {name count} [lsort -stride 2 -index 0 $layer_counts] {format "%s %d" $name $count}] ", "]]
    }
}
close $report
puts [exec cat $report_path]
