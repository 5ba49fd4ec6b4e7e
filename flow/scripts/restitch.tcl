# ---------------------------------------------------------------------------
# restitch.tcl  Scan chains reordered along the clock tree
# ---------------------------------------------------------------------------
# Sourced once the clock tree is built. Each chain keeps its flops and its
# ports, and only their order changes: the flops of one clock leaf (the
# output net of one clock buffer or gate) follow each other, and the leaves
# follow the tree depth first, so that neighbours share a leaf or at least
# a nearby branch. A hop between leaves sees the skew between them, and the
# hold repair then had to buffer about 1,050 such hops.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_location {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_buffer {inst} {
    expr {[regexp {^BUF} [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"}
}

# ---- Chains as stitched ----------------------------------------------------
# The loads of a net, followed through buffers: scan inputs, and the port
# when it is reached.
proc scan_loads {net port} {
    set inputs {}
    set reached 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                set reached 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend inputs $iterm
            } elseif {[is_buffer $inst]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return [list $inputs $reached]
}

# The buffer input that leads from a flop's output to the port, or the
# port itself where no buffer stands between them.
proc port_tail {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set tail $bterm
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return [list $tail $net]
        }
        set tail [[$driver getInst] findITerm A]
        set net [$tail getNet]
    }
}

set chains {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] bit clock
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out "scan_out\[$bit\]"
    set flops {}
    set head ""
    set net [$scan_in getNet]
    while {1} {
        lassign [scan_loads $net $scan_out] inputs reached
        if {[llength $inputs] > 1 || ([llength $inputs] == 1) == $reached} {
            error "chain $bit: [llength $inputs] scan inputs and port reached $reached after [llength $flops] flops"
        }
        if {$reached} {
            break
        }
        set inst [[lindex $inputs 0] getInst]
        if {$head eq ""} {
            set head [[lindex $inputs 0] getNet]
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    lassign [port_tail $block $scan_out] tail tail_net
    dict set chains $bit [dict create flops $flops head $head tail $tail tail_net $tail_net]
}

# ---- Clock tree ------------------------------------------------------------
# Parent of each clock net on the way from a flop's leaf to the clock port
proc clock_parent {net} {
    if {[llength [$net getBTerms]]} {
        return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
        set input [$inst findITerm A]
    }
    return [$input getNet]
}

# Flop order of one chain: leaves depth first, the nearest subtree first,
# and the flops of a leaf nearest first, all from where the order stands.
# The chain ends on the flop nearest its scan_out pin, and every subtree on
# the way to it is taken last: a chain that ended across the tile left a
# long wire to the port, which missed output setup.
proc tree_order {flops start finish} {
    set children [dict create]
    set leaf_flops [dict create]
    set points [dict create]
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        dict lappend leaf_flops [$net getName] $inst
        set location [$inst getLocation]
        while {$net ne ""} {
            set name [$net getName]
            dict lappend points $name $location
            set parent [clock_parent $net]
            if {$parent eq ""} {
                set root $name
                break
            }
            set parent_name [$parent getName]
            if {![dict exists $children $parent_name] || $name ni [dict get $children $parent_name]} {
                dict lappend children $parent_name $name
            }
            set net $parent
        }
    }
    set centre [dict map {name list} $points {
        set x 0.0
        set y 0.0
        foreach point $list {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        list [expr {$x / [llength $list]}] [expr {$y / [llength $list]}]
    }]

    set last ""
    set last_distance Inf
    foreach inst $flops {
        set gap [distance $finish [$inst getLocation]]
        if {$gap < $last_distance} {
            set last $inst
            set last_distance $gap
        }
    }
    set final_path {}
    set net [[$last findITerm CLK] getNet]
    while {$net ne ""} {
        lappend final_path [$net getName]
        set net [clock_parent $net]
    }

    set order {}
    set position $start
    set stack [list $root]
    while {[llength $stack]} {
        set stack [lassign $stack name]
        if {[dict exists $leaf_flops $name]} {
            set left [dict get $leaf_flops $name]
            set held [lsearch -exact $left $last]
            if {$held >= 0} {
                set left [lreplace $left $held $held]
            }
            while {[llength $left]} {
                set best 0
                set best_distance Inf
                set index 0
                foreach inst $left {
                    set gap [distance $position [$inst getLocation]]
                    if {$gap < $best_distance} {
                        set best $index
                        set best_distance $gap
                    }
                    incr index
                }
                set inst [lindex $left $best]
                set left [lreplace $left $best $best]
                lappend order $inst
                set position [$inst getLocation]
            }
            if {$held >= 0} {
                lappend order $last
                set position [$last getLocation]
            }
        }
        if {[dict exists $children $name]} {
            set ranked {}
            foreach child [dict get $children $name] {
                lappend ranked [list [distance $position [dict get $centre $child]] $child]
            }
            set next {}
            set final_child ""
            foreach entry [lsort -real -index 0 $ranked] {
                if {[lindex $entry 1] in $final_path} {
                    set final_child [lindex $entry 1]
                } else {
                    lappend next [lindex $entry 1]
                }
            }
            if {$final_child ne ""} {
                lappend next $final_child
            }
            set stack [concat $next $stack]
        }
    }
    return $order
}

# Hops whose ends sit on different clock leaves, and the hop length in um
proc chain_figures {flops start dbu} {
    set crossings 0
    set length 0
    set position $start
    set leaf ""
    foreach inst $flops {
        set length [expr {$length + [distance $position [$inst getLocation]]}]
        set position [$inst getLocation]
        set net [[[$inst findITerm CLK] getNet] getName]
        if {$leaf ne "" && $net ne $leaf} {
            incr crossings
        }
        set leaf $net
    }
    return [list $crossings [expr {double($length) / $dbu}]]
}

# ---- Stitching -------------------------------------------------------------
set restitch_report [open $build/reports/scan_restitch.txt w]
puts $restitch_report [format "%-6s %6s %8s %14s %14s %14s %14s %10s %10s" chain flops leaves \
    "crossings was" "crossings now" "length was" "length now" "end was" "end now"]
set orphans {}
dict for {bit chain} $chains {
    set flops [dict get $chain flops]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set box [[lindex [$scan_in getBPins] 0] getBBox]
    set start [list [$box xMin] [$box yMin]]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set box [[lindex [$scan_out getBPins] 0] getBBox]
    set finish [list [$box xMin] [$box yMin]]
    set order [tree_order $flops $start $finish]
    if {[llength $order] != [llength $flops] || [lsort $order] ne [lsort $flops]} {
        error "chain $bit: the new order holds [llength $order] of [llength $flops] flops"
    }
    lassign [chain_figures $flops $start $dbu] crossings_was length_was
    lassign [chain_figures $order $start $dbu] crossings_now length_now
    set leaves [llength [lsort -unique [lmap inst $order {[[$inst findITerm CLK] getNet] getName}]]]

    set previous [dict get $chain head]
    foreach inst $order {
        set pin [$inst findITerm SI]
        set old [$pin getNet]
        if {$old ne $previous} {
            $pin disconnect
            $pin connect $previous
            lappend orphans [$old getName]
        }
        set previous [[$inst findITerm QN] getNet]
    }
    set tail [dict get $chain tail]
    if {$previous ne [dict get $chain tail_net]} {
        $tail disconnect
        $tail connect $previous
    }
    set end_was [expr {double([distance $finish [[lindex $flops end] getLocation]]) / $dbu}]
    set end_now [expr {double([distance $finish [[lindex $order end] getLocation]]) / $dbu}]
    puts $restitch_report [format "%-6d %6d %8d %14d %14d %14.0f %14.0f %10.1f %10.1f" $bit [llength $order] $leaves \
        $crossings_was $crossings_now $length_was $length_now $end_was $end_now]
}

# Buffers that drove only scan inputs are left without loads and go
set removed 0
while {[llength $orphans]} {
    set orphans [lassign $orphans name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        continue
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend orphans [$input getName]
    incr removed
}
puts $restitch_report [format "%-22s %d" buffers_removed $removed]
close $restitch_report
puts [exec cat $build/reports/scan_restitch.txt]
