# ---------------------------------------------------------------------------
# views_sdc.tcl  Top timed with an SDC at both corners
# ---------------------------------------------------------------------------
# Writes the constraints back as OpenSTA holds them and prints "figure corner
# value" lines for views_readback.py.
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

if {[catch {
    set views [setting VIEWS_DIR]
    set sdc   [require_file [setting VIEWS_SDC]]
    set tile  [setting VIEWS_TILE_VIEWS]

    # ---- Libraries ---------------------------------------------------------
    # The tile enters as its Liberty view, as sign-off times the top
    define_corners SS FF
    set lib_dir [setting PLATFORM_DIR]/lib/NLDM
    foreach corner {SS FF} {
        foreach vt {LVT SLVT RVT} {
            foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
                lassign [split $group _] family file_end
                read_liberty -corner $corner [require_file $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$file_end]
            }
        }
        read_liberty -corner $corner [require_file $tile/lsq_tile_$corner.lib]
    }

    # ---- Netlist, wires and constraints ------------------------------------
    read_verilog [require_file $views/lsq_top.v]
    if {![link_design lsq_top]} {
        error "lsq_top does not link"
    }
    foreach corner {SS FF} {
        read_spef -corner $corner [require_file $views/lsq_top.spef]
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp [setting VIEWS_SDC_OUT]

    # ---- Figures -----------------------------------------------------------
    foreach corner {SS FF} {
        set scene [sta::find_scene $corner]
        foreach {figure kind} {setup max hold min} {
            puts [format "figure %-10s %s %.2f" ${figure}_wns $corner [expr {1e12 * [sta::worst_slack_scene $scene $kind]}]]
            puts [format "figure %-10s %s %.2f" ${figure}_tns $corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $kind]}]]
        }
    }
    puts [format "figure %-10s all %d" clocks [llength [all_clocks]]]
    puts [format "figure %-10s all %d" endpoints [llength [sta::endpoints]]]
} message]} {
    puts "views_sdc: FAIL $message"
    exit 1
}
exit 0
