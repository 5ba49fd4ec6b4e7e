# ---------------------------------------------------------------------------
# flat_open.tcl  A level with tiles read flat, for its timing views
# ---------------------------------------------------------------------------
# Sourced by the sta sessions that write the timing views of a level with
# tiles (flat_model.tcl, early_model.tcl). The level's netlist and the
# tile's are linked as one design, with the extraction of each, at one
# corner, as flat timing reads them: the tiles' own views would give every
# path through a tile pin an ideal edge there (run views-top-early).

# Reads the kit's libraries of one corner (SS, TT or FF) and links both
# netlists
proc read_flat_level {kit_corner} {
    global build design
    set key [dict get {SS SLOW TT TYPICAL FF FAST} $kit_corner]
    foreach lib $::env(${key}_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(TILE_NETLIST)
    read_verilog $build/views/$design.v
    if {![link_design $design]} {
        error "$design does not link with the tile netlist $::env(TILE_NETLIST)"
    }
    set tiles [get_cells -filter "ref_name == lsq_tile" *]
    if {![llength $tiles]} {
        error "$design holds no lsq_tile instance"
    }
    foreach tile $tiles {
        if {![llength [get_cells -quiet [get_full_name $tile]/*]]} {
            error "[get_full_name $tile] is not linked to the tile netlist"
        }
    }
    # A cell without a timing model would cut its paths silently. Taps,
    # fill and decap carry none.
    set unknown {}
    foreach inst [get_cells -hierarchical *] {
        if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
            set cell [get_property $inst ref_name]
            if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
                dict incr unknown $cell
            }
        }
    }
    if {[dict size $unknown]} {
        error "cells with no timing model: [lrange [dict keys $unknown] 0 9]"
    }
    puts [format "flat: %d tiles, %d cells" [llength $tiles] [llength [get_cells -hierarchical *]]]
}

# Reads both extractions. A port load set after the parasitics is timed
# wrongly until they are read again, so this comes after the constraints
# and any change of load: read before them, the top's view kept the SDC's
# 4 fF on every output besides its table's own load (11.5 ps at SS).
proc read_flat_parasitics {kit_corner} {
    global build design
    set tile_views [file dirname $::env(TILE_NETLIST)]
    set tiles [get_cells -filter "ref_name == lsq_tile" *]
    read_spef $build/views/${design}_$kit_corner.spef
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $tile_views/lsq_tile_$kit_corner.spef
    }
    # A driver that reaches no other pin has no wire to annotate, such as
    # the clock tree builder's dummy loads; any other unannotated one fails.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> found]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "report_parasitic_annotation gave no count"
    }
    set loaded {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {$net ne "NULL" && [llength $net]
            && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend loaded $name
        }
    }
    if {[llength $loaded] + $partial > 0} {
        error "[llength $loaded] loaded drivers without parasitics and $partial with part of them, such as [lrange $loaded 0 4]"
    }
    puts [format "flat: %d drivers unannotated, none with loads" $found]
}

# The level's functional constraints as its views take them: no port
# driver, the clock tree built and propagated
proc read_view_constraints {} {
    set ::env(TIMING_VIEW) 1
    set ::clock_tree_built 1
    rename set_driving_cell sdc_driving_cell
    proc ::set_driving_cell {args} {}
    read_sdc $::env(SDC_FILE)
    rename ::set_driving_cell {}
    rename sdc_driving_cell set_driving_cell
    set_propagated_clock [all_clocks]
}
