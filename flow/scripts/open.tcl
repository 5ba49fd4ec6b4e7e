# ---------------------------------------------------------------------------
# open.tcl  Libraries, design and constraints for a stage
# ---------------------------------------------------------------------------
# Sourced by every stage with the database or netlist to read.

set build $::env(BUILD)
set design $::env(DESIGN_NAME)
file mkdir $build/reports

# ---- Corners and libraries -------------------------------------------------
# A stage loads only the corners that it times.
proc read_libraries {corners} {
    set ::loaded_corners $corners
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set key [string toupper $corner]
        set files $::env(${key}_LIBS)
        if {[info exists ::env(TILE_LEF)]} {
            lappend files $::env(TILE_${key}_LIB)
        }
        foreach lib $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# ---- Design ----------------------------------------------------------------
proc open_design {source} {
    if {[file extension $source] eq ".odb"} {
        read_db $source
    } else {
        read_lef $::env(TECH_LEF)
        foreach lef $::env(CELL_LEFS) {
            read_lef $lef
        }
        if {[info exists ::env(TILE_LEF)]} {
            read_lef $::env(TILE_LEF)
        }
        read_verilog $source
        link_design $::env(DESIGN_NAME)
    }
}

# ---- Repair targets --------------------------------------------------------
# Setup repair on estimated wires aims above 0 ps by the level's margin,
# since the routed wires read worse: the tile's valid ports' enable fanout
# met at the clock tree stage and missed by 14 ps at global route and after
# routing (run tile-ir-m6-centre).
proc setup_margin_args {} {
    if {[info exists ::env(SETUP_REPAIR_MARGIN)] && $::env(SETUP_REPAIR_MARGIN) ne ""} {
        return [list -setup_margin $::env(SETUP_REPAIR_MARGIN)]
    }
    return {}
}

# ---- Constraints and parasitics --------------------------------------------
proc read_constraints {{mode func}} {
    if {$mode eq "func"} {
        read_sdc $::env(SDC_FILE)
    } else {
        read_sdc $::env(SDC_SHIFT)
    }
    source $::env(PLATFORM_DIR)/setRC.tcl

    # The platform gives M8 and M9 no resistance, which stops the drop
    # analysis; these are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    source flow/scripts/layer_rc.tcl
}

# ---- Routed timing ---------------------------------------------------------
# The SPEF is read at every loaded corner before the constraints and again
# after them, as sign-off reads it. The port budgets count from the register
# nearest the mean clock arrival, which the SDC picks when it is read, so it
# must see the extracted tree: read on the routed database alone it picked
# another register than sign-off, and port hold read 14 ps worse at FF.
proc read_spef_corners {spef} {
    if {[llength $::loaded_corners] > 1} {
        foreach corner $::loaded_corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

# Extraction reorders the database's wires and drops the router's patches,
# so a session that routes again reads a SPEF extracted in another session.
proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}

proc read_routed_constraints {spef {mode func}} {
    read_spef_corners $spef
    set ::clock_tree_built 1
    read_constraints $mode
    set_propagated_clock [all_clocks]
    read_spef_corners $spef
}

# ---- Stage checks ----------------------------------------------------------
# Stops the stage on a timing endpoint that no constraint reaches, except
# pins held constant by case analysis. Call it before placement: in a
# session that had run timing-driven global placement, OpenSTA listed 216
# gate inputs as unconstrained that fresh sessions on the netlist before
# and after placement did not.
proc require_constrained {} {
    set loose {}
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {($slack eq "INF" || $slack > 1e20) && [sta::pin_sim_logic_value $pin] ni {0 1}} {
            lappend loose [get_full_name $pin]
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] unconstrained endpoints, such as [lrange $loose 0 9]"
    }
}

# Stops the stage on a cell whose supply pin is on no net
proc require_supplies {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] unconnected supply pins, such as [lrange $loose 0 9]"
    }
}

set_thread_count $::env(NUM_CORES)
