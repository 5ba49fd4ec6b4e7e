# ---------------------------------------------------------------------------
# views_ports.tcl  Port slacks of the block model or flat netlists
# ---------------------------------------------------------------------------
# Writes "port direction setup_slack hold_slack" lines for views_readback.py,
# which compares the two sides under the same port constraints.
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file isfile $path]} {
        error "no file $path"
    }
    return $path
}

proc slack_text {value} {
    if {$value eq "" || $value eq "INF" || abs($value) > 1e20} {
        return none
    }
    return [format %.2f $value]
}

proc write_slacks {path} {
    set handle [open $path w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        puts $handle [format "%-32s %-6s %10s %10s" $name [get_property $port direction] \
            [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
    }
    close $handle
}

if {[catch {
    set side        [setting VIEWS_SIDE]
    set corner      [setting VIEWS_CORNER]
    set views       [setting VIEWS_DIR]
    set constraints [require_file [setting VIEWS_PORT_SDC]]
    set table       [setting VIEWS_TABLE]
    set level       [setting VIEWS_LEVEL]

    # ---- Block model -------------------------------------------------------
    # The early view times the min paths and the late one the max paths
    if {$side eq "model"} {
        read_liberty -max [require_file $views/${level}_$corner.lib]
        read_liberty -min [require_file $views/${level}_${corner}_early.lib]
        set cell [get_lib_cells -quiet */$level]
        if {[llength $cell] != 2} {
            error "${level}_$corner.lib and ${level}_${corner}_early.lib hold [llength $cell] cells $level, not 2"
        }
        read_verilog [require_file [setting VIEWS_WRAPPER]]
        if {![link_design ${level}_model]} {
            error "the model wrapper does not link"
        }

    # ---- Flat netlists -----------------------------------------------------
    } elseif {$side eq "flat"} {
        set lib_dir [setting PLATFORM_DIR]/lib/NLDM
        foreach vt {LVT SLVT RVT} {
            foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
                lassign [split $group _] family file_end
                read_liberty [require_file $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$file_end]
            }
        }
        read_verilog [require_file $views/lsq_tile.v]
        if {$level ne "lsq_tile"} {
            read_verilog [require_file $views/$level.v]
        }
        if {![link_design $level]} {
            error "$level does not link"
        }
        set tiles [expr {$level eq "lsq_tile" ? 0 : 8}]
        for {set bank 0} {$bank < $tiles} {incr bank} {
            if {[llength [get_cells -quiet u_tile$bank/*]] == 0} {
                error "u_tile$bank is not linked to the tile netlist"
            }
        }
        set unknown {}
        foreach inst [get_cells -hierarchical *] {
            if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
                dict incr unknown [get_property $inst ref_name]
            }
        }
        if {[dict size $unknown]} {
            error "cells with no timing model: [lrange [dict keys $unknown] 0 9]"
        }
        puts [format "flat_cells %d" [llength [get_cells -hierarchical *]]]

        read_spef [require_file $views/$level.spef]
        for {set bank 0} {$bank < $tiles} {incr bank} {
            read_spef -path u_tile$bank [require_file $views/lsq_tile.spef]
        }

        # A driver that reaches no other pin has no wire to annotate, such
        # as the tile's dummy clock loads; any other unannotated one fails.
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
            if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                lappend loaded $name
            }
        }
        puts [format "unannotated_drivers %d, %d with loads, %d partly" $found [llength $loaded] $partial]
        if {[llength $loaded] + $partial > 0} {
            error "[llength $loaded] loaded drivers without parasitics and $partial with part of them, such as [lrange $loaded 0 4]"
        }
    } else {
        error "VIEWS_SIDE is $side, not model or flat"
    }

    # ---- Slacks ------------------------------------------------------------
    read_sdc $constraints
    write_slacks $table
    puts "views_ports: $table"

    # ---- Ideal edges at the tile pins --------------------------------------
    # The tile's model takes an ideal edge at each pin, so the block's model
    # does too. The flat netlists are timed again with the slew at every load
    # of a tile input set to zero, which shows what that leaves out.
    if {$side eq "flat" && $tiles} {
        set loads {}
        for {set bank 0} {$bank < 8} {incr bank} {
            foreach pin [get_pins -filter "direction == input" u_tile$bank/*] {
                set port [lindex [split [get_full_name $pin] /] end]
                foreach load [get_pins -quiet -of_objects [get_nets u_tile$bank/$port]] {
                    if {[string match u_tile$bank/*/* [get_full_name $load]]
                        && [get_property $load direction] eq "input"} {
                        lappend loads $load
                    }
                }
            }
        }
        if {![llength $loads]} {
            error "no load found behind the tile pins"
        }
        puts [format "tile_pin_loads %d" [llength $loads]]
        set_assigned_transition 0 $loads
        write_slacks [setting VIEWS_IDEAL_TABLE]
        puts "views_ports: [setting VIEWS_IDEAL_TABLE]"
    }
} message]} {
    puts "views_ports: FAIL $message"
    exit 1
}
exit 0
