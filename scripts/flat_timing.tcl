# ---------------------------------------------------------------------------
# flat_timing.tcl  Top and tile netlists timed as one design
# ---------------------------------------------------------------------------
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc require_file {path} {
    if {![file isfile $path]} {
        error "no file $path"
    }
    return $path
}

# Worst slack of the paths through a set of pins, in ps, or "none"
proc worst_through {kind pins} {
    set paths [find_timing_paths -path_delay $kind -through $pins -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return none
    }
    format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]
}

if {[catch {
    # ---- Inputs ------------------------------------------------------------
    set mode        [setting FLAT_MODE]
    set corner      [setting FLAT_CORNER]
    set top_netlist [require_file [setting FLAT_TOP]]
    set tile_netlist [require_file [setting FLAT_TILE]]
    set report_path [setting FLAT_REPORT]
    set tree        [setting FLAT_CLOCK_TREE 1]
    set top_spef    [setting FLAT_TOP_SPEF none]
    set tile_spef   [setting FLAT_TILE_SPEF none]
    set sdc         [require_file constraints/lsq_top_$mode.sdc]
    if {$corner ni {SS FF}} {
        error "FLAT_CORNER is $corner, not SS or FF"
    }
    if {($top_spef eq "none") != ($tile_spef eq "none")} {
        error "give parasitics for both levels or for neither"
    }

    # ---- Libraries ---------------------------------------------------------
    # One corner a session, as sign-off times it. The kit's clock gate has a
    # condition on its falling arc that makes OpenSTA pass no rising edge
    # when the gate is held open, as scan_en holds it in shift. The SEQ
    # libraries are read from copies without that condition, so that the
    # registers behind the gates are timed.
    set lib_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]/lib/NLDM
    # Each session writes its own copies: the four sessions of make
    # flat-timing run side by side, and two sessions of one corner writing
    # one file let a third read it half written ("unterminated string
    # constant" in run top-eco-early).
    set mended_dir [file rootname $report_path]_liberty
    file mkdir $mended_dir
    foreach vt {LVT SLVT RVT} {
        foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz} {
            lassign [split $group _] family file_end
            read_liberty [require_file $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$file_end]
        }
        set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        set handle [open [require_file $lib_dir/$name]]
        set text [read $handle]
        close $handle
        set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$count == 0} {
            error "$name holds no clock gate arc to mend"
        }
        set handle [open $mended_dir/$name w]
        puts -nonewline $handle $text
        close $handle
        read_liberty $mended_dir/$name
    }

    # ---- Netlists ----------------------------------------------------------
    read_verilog $tile_netlist
    read_verilog $top_netlist
    if {![link_design lsq_top]} {
        error "lsq_top does not link"
    }
    for {set bank 0} {$bank < 8} {incr bank} {
        if {[llength [get_cells -quiet u_tile$bank/*]] == 0} {
            error "u_tile$bank is not linked to a tile netlist"
        }
    }

    # A cell missing from the libraries links as an empty box and would
    # cut its paths silently. Taps, fill and decap carry no timing.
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
    set into [get_pins -filter "direction == input" u_tile*/*]
    set out  [get_pins -filter "direction == output" u_tile*/*]

    # ---- Parasitics --------------------------------------------------------
    if {$top_spef ne "none"} {
        read_spef [require_file $top_spef]
        for {set bank 0} {$bank < 8} {incr bank} {
            read_spef -path u_tile$bank [require_file $tile_spef]
        }
    }

    # ---- Constraints -------------------------------------------------------
    # The SDC's port budgets follow the built tree only when told so
    if {$tree} {
        set ::clock_tree_built 1
    }
    read_sdc $sdc
    if {$tree} {
        set_propagated_clock [all_clocks]
    }

    # ---- Reports -----------------------------------------------------------
    file mkdir [file dirname $report_path]
    set summary [list \
        [format "%-22s %s" mode $mode] \
        [format "%-22s %s" corner $corner] \
        [format "%-22s %s" top_netlist $top_netlist] \
        [format "%-22s %s" tile_netlist $tile_netlist] \
        [format "%-22s %s" parasitics [expr {$top_spef eq "none" ? "none, wires without delay" : "$top_spef, $tile_spef on u_tile0 to u_tile7"}]] \
        [format "%-22s %s" clocks [expr {$tree ? "propagated" : "ideal"}]] \
        [format "%-22s %s ps" setup_wns [format %.1f [worst_slack -max]]] \
        [format "%-22s %s ps" setup_tns [format %.1f [total_negative_slack -max]]] \
        [format "%-22s %s ps" hold_wns [format %.1f [worst_slack -min]]] \
        [format "%-22s %s ps" hold_tns [format %.1f [total_negative_slack -min]]] \
        [format "%-22s %s ps" setup_into_tiles [worst_through max $into]] \
        [format "%-22s %s ps" hold_into_tiles [worst_through min $into]] \
        [format "%-22s %s ps" setup_out_of_tiles [worst_through max $out]] \
        [format "%-22s %s ps" hold_out_of_tiles [worst_through min $out]]]
    set handle [open $report_path w]
    puts $handle [join $summary \n]
    close $handle

    set fields {-fields {slew cap input_pins fanout} -digits 1 -format full_clock_expanded}
    set rule [string repeat = 75]
    foreach {title options} [list \
        "Worst setup paths" {-path_delay max -group_path_count 3} \
        "Worst hold paths" {-path_delay min -group_path_count 3} \
        "Worst setup path into a tile" [list -path_delay max -through $into] \
        "Worst hold path into a tile" [list -path_delay min -through $into] \
        "Worst setup path out of a tile" [list -path_delay max -through $out] \
        "Worst hold path out of a tile" [list -path_delay min -through $out]] {
        set handle [open $report_path a]
        puts $handle "\n$rule\n$title\n$rule"
        close $handle
        report_checks {*}$options {*}$fields >> $report_path
    }
    puts [join $summary \n]

    # A driver that no SPEF reached is timed without its wire
    if {$top_spef ne "none"} {
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        set handle [open $report_path a]
        puts $handle "\n$annotation"
        close $handle
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> found]
            || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
            error "report_parasitic_annotation gave no count"
        }
        # A driver whose net reaches no other pin or port has no wire to
        # annotate, such as the clock tree builder's dummy loads; every
        # other unannotated driver fails the check.
        set loose 0
        set floating 0
        set listed 0
        foreach line [split $annotation \n] {
            set name [string trim $line]
            if {$name eq "" || [string match "Found *" $name]} {
                continue
            }
            # sta takes no port in get_nets -of_objects, and a port's net
            # carries the port's own name.
            set pin [get_pins -quiet $name]
            if {[llength $pin]} {
                set net [get_nets -quiet -of_objects $pin]
            } elseif {[llength [get_ports -quiet $name]]} {
                set net [get_nets -quiet $name]
            } else {
                continue
            }
            incr listed
            if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                incr loose
            } else {
                incr floating
            }
        }
        if {$listed != $found} {
            error "report_parasitic_annotation listed $listed of its $found unannotated drivers"
        }
        set handle [open $report_path a]
        puts $handle "Unannotated drivers with no load (no wire): $floating; with loads: $loose"
        close $handle
        puts [format "%-22s %d (no load, no wire)" unannotated_floating $floating]
        if {$loose + $partial > 0} {
            error "$loose drivers with loads without parasitics and $partial with part of them, listed in $report_path"
        }
    }
    puts "flat_timing: report in $report_path"

    # Setup and hold must be met on the built trees and wires; the placed
    # netlists (ideal clocks, no wires) are a preview and are not judged.
    set required 0.0
    if {$tree} {
        set misses {}
        foreach {check side} {setup -max hold -min} {
            set slack [worst_slack $side]
            if {$slack < $required} {
                lappend misses [format "%s %.1f ps" $check $slack]
            }
        }
        if {[llength $misses]} {
            error "$mode at $corner misses [join $misses {, }] (at least [format %.1f $required] ps)"
        }
        puts [format "flat_timing: PASS %s at %s, setup and hold at least %.1f ps" $mode $corner $required]
    }
} message]} {
    puts "flat_timing: FAIL $message"
    exit 1
}
exit 0
