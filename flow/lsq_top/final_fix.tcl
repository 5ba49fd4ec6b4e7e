# ---------------------------------------------------------------------------
# final_fix.tcl  Supply via stacks that cross the other supply's M7 or M8
# ---------------------------------------------------------------------------
# The spine grid joins its M6 straps to the M9 pairs with stacked vias, and
# the M8 pairs are a grid of their own (see pdn.tcl), so the grid generator
# does not see an M8 pair of the other supply where it drops a stack. In
# run top-route-shift every other VSS M6 strap of the spine and the south
# band lay under a VDD M8 pair, so 122 VSS stacks (366 vias) shorted VSS to
# VDD on M8, which sign-off's routing and lvs checks reported from (14.58,
# 6.98) um. Each stack whose M7 or M8 landing overlaps the other supply's M7
# or M8 shape is removed here, on the final database, with the vias of the
# same stack; those straps are then fed through the M5 straps from their
# neighbours, whose stacks stand clear. The DEF that the GDS is streamed
# from is written again. The lasting fix is an M8 offset in pdn.tcl that
# puts each supply's M8 pair over its own M6 straps; it needs the top to be
# built again from its grid.
source flow/scripts/open.tcl
read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc via_span {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [$via getName]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# Wires of each supply on M7 and M8, and its vias with their layers
set wires {}
set vias {}
foreach net {VDD VSS} {
    dict set wires $net {}
    dict set vias $net {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box isVia]} {
                dict lappend vias $net [list $box $bounds {*}[via_span $box]]
            } elseif {[[$box getTechLayer] getName] in {M7 M8}} {
                dict lappend wires $net [list [[$box getTechLayer] getName] $bounds]
            }
        }
    }
}

set removed {}
foreach net {VDD VSS} other {VSS VDD} {
    # Vias whose landing on M7 or M8 touches the other supply's wire there
    set bad {}
    foreach entry [dict get $vias $net] {
        lassign $entry box bounds bottom top name
        foreach wire [dict get $wires $other] {
            lassign $wire layer wire_bounds
            if {$layer in [list $bottom $top] && [overlaps $bounds $wire_bounds]} {
                lappend bad $bounds
                break
            }
        }
    }
    # Every via of the same stack, M6 to M9, goes with it
    foreach entry [dict get $vias $net] {
        lassign $entry box bounds bottom top name
        if {$bottom ni {M6 M7 M8}} {
            continue
        }
        foreach site $bad {
            if {[overlaps $bounds $site]} {
                lappend removed [format "%s %s at %.3f %.3f um" $net $name \
                    [expr {([lindex $bounds 0] + [lindex $bounds 2]) / 2.0 / $dbu}] \
                    [expr {([lindex $bounds 1] + [lindex $bounds 3]) / 2.0 / $dbu}]]
                odb::dbSBox_destroy $box
                break
            }
        }
    }
}

set report [open $build/reports/final_fix.txt w]
puts $report "[llength $removed] supply vias removed from stacks that crossed the other supply"
foreach line $removed {
    puts $report $line
}
close $report
puts [exec cat $build/reports/final_fix.txt]

write_db $build/6_final.odb
write_def $build/6_final.def
