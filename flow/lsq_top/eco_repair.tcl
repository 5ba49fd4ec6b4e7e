# ---------------------------------------------------------------------------
# eco_repair.tcl  Top: nets of the ECO's route with a marker against a tile are routed again
# ---------------------------------------------------------------------------
# Runs last in the top's ECO stage, after the threshold swaps. The tiles'
# pins lie under an obstruction that covers each tile on M1 to M6, and a
# wire of another net can land a via or a wrong-way stub inside it at the
# pin edge. When the ECO's route had to route every wire again (DRT-1231),
# one such M6 short at u_tile1's pin edge was left by its 64 passes and
# failed the sign-off's routing check (run tile-ir-north-pair). A spacing
# and an end-of-line marker between u_tile6 and a net at its pin edge did
# the same on the top of run top-port-window. The nets of every marker
# against a tile in the ECO's marker report, of any type, lose their wires
# and are routed again. Their global routes ran in the column of gcells
# that straddles the tile's pin edge, changing layers there, and routed
# again on those guides the net's short came back in 64 passes (run
# top-ir-closure). Each such net's guides are therefore replaced by one box
# on every signal layer: the bounding box of its old guides, two gcells
# wider on each side and one gcell taller, so that the router can take
# its layer changes outside the tile. The stage fails if a marker against
# a tile is left after that.
source flow/scripts/open.tcl
open_design $build/7_3_eco.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
if {![grt::have_routes]} {
    error "7_3_eco.odb holds no global routes for an incremental route"
}

# Markers of a report whose sources include a block instance (a tile), as
# a list of the net names of each such marker
proc tile_markers {path} {
    if {![file exists $path]} {
        error "no marker report $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set shorts {}
    foreach {match type sources} [regexp -all -inline -line {violation type: ([^\n]+)\n\s*srcs: (.*)$} $text] {
        set tile 0
        set nets {}
        foreach source [split [string trim $sources] " "] {
            if {![regexp {^(inst|net):(.*)$} $source -> kind name]} {
                error "unparsed marker source '$source' in $path"
            }
            if {$kind eq "inst"} {
                set inst [$::block findInst $name]
                if {$inst eq "NULL"} {
                    error "marker names instance $name, which the database does not hold"
                }
                if {[[$inst getMaster] isBlock]} {
                    set tile 1
                }
            } else {
                lappend nets $name
            }
        }
        if {$tile} {
            lappend shorts $nets
        }
    }
    # Each marker is read: a report with markers and none parsed is wrong
    set count [regexp -all -line {^\s*violation type:} $text]
    set parsed [llength [regexp -all -inline -line {violation type: ([^\n]+)\n\s*srcs: (.*)$} $text]]
    if {$parsed != 3 * $count} {
        error "$path holds $count markers, of which [expr {$parsed / 3}] were parsed"
    }
    return $shorts
}

# The report escapes the brackets of a bus bit, as the database may or may
# not
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "marker names net $name, which the database does not hold"
    }
    return $net
}

set shorts [tile_markers $build/reports/eco_drc.rpt]
set nets [dict create]
foreach short $shorts {
    foreach name $short {
        set net [find_net $name]
        if {![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
set report [open $build/reports/eco_repair.txt w]
puts $report [format "%-22s %d" tile_markers_before [llength $shorts]]
puts $report [format "%-22s %d" rerouted_nets [dict size $nets]]
if {[llength $shorts] && ![dict size $nets]} {
    error "markers against a tile on supply nets only, which this step does not route"
}

if {[dict size $nets]} {
    puts "eco_repair: [llength $shorts] markers against a tile, [dict size $nets] nets routed again: [dict keys $nets]"
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "the database has no gcell grid"
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set gcell_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set gcell_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set die [$block getDieArea]
    set layers {}
    set bottom [[[ord::get_db_tech] findLayer M2] getRoutingLevel]
    set top [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom && [$layer getRoutingLevel] <= $top} {
            lappend layers $layer
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set guides [$net getGuides]
        if {![llength $guides]} {
            error "net $name has no guides"
        }
        set box [[lindex $guides 0] getBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        foreach guide $guides {
            set box [$guide getBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
            odb::dbGuide_destroy $guide
        }
        set x0 [expr {max([$die xMin], $x0 - 2 * $gcell_x)}]
        set x1 [expr {min([$die xMax], $x1 + 2 * $gcell_x)}]
        set y0 [expr {max([$die yMin], $y0 - $gcell_y)}]
        set y1 [expr {min([$die yMax], $y1 + $gcell_y)}]
        set rect [odb::Rect]
        $rect init $x0 $y0 $x1 $y1
        foreach layer $layers {
            odb::dbGuide_create $net $layer $layer $rect 0
        }
        puts [format "eco_repair: %s guides widened to (%.3f %.3f) (%.3f %.3f) on %s" $name \
            [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
            [lmap layer $layers {$layer getName}]]
    }
    detailed_route -output_drc $build/reports/eco_repair_drc.rpt -verbose 1
    set antenna_violations [check_antennas -report_file $build/reports/eco_repair_antennas.txt]
    if {$antenna_violations} {
        error "$antenna_violations antenna violations after the repair route"
    }
    if {![design_is_routed]} {
        error "the design has unrouted nets after the repair route"
    }
    set left [tile_markers $build/reports/eco_repair_drc.rpt]
    puts $report [format "%-22s %d" tile_markers_after [llength $left]]
    close $report
    if {[llength $left]} {
        error "[llength $left] markers against a tile are left after the repair route: $left"
    }
    write_db $build/7_3_eco.odb
} else {
    puts $report [format "%-22s %d" tile_markers_after 0]
    close $report
    puts "eco_repair: no marker against a tile in the ECO's route"
}
puts [exec cat $build/reports/eco_repair.txt]
