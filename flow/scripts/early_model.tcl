# ---------------------------------------------------------------------------
# early_model.tcl  Earliest-arc timing model beside each late view
# ---------------------------------------------------------------------------
# Run once per corner after abstract.tcl. The late view holds the latest
# delay of every arc, which is optimistic for hold. The early view is the
# late view with its clock-to-output and combinational tables moved down by
# the gap between the latest and the earliest path, measured here as the
# late view's writer times them.
# sta takes its thread count from -threads, and has no set_thread_count
if {[info commands set_thread_count] eq ""} {
    proc set_thread_count {count} {}
}
source flow/scripts/open.tcl
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set views $build/views

# ---- Session of the late view ---------------------------------------------
# As abstract.tcl, or at a level with tiles as flat_model.tcl (in sta, the
# netlists flat): no port driver, the SDC's clock port driver skipped
set flat [info exists ::env(TILE_LEF)]
if {$flat} {
    source flow/scripts/flat_open.tcl
    read_flat_level $kit_corner
    read_view_constraints
    set_load 0 [all_outputs]
    read_flat_parasitics $kit_corner
} else {
    read_libraries $corner
    open_design $build/6_final.odb
    set ::env(TIMING_VIEW) 1
    set ::clock_tree_built 1
    rename set_driving_cell sdc_driving_cell
    proc set_driving_cell {args} {}
    read_constraints func
    rename set_driving_cell {}
    rename sdc_driving_cell set_driving_cell
    set_propagated_clock [all_clocks]
    read_spef $views/${design}_$kit_corner.spef
}
set late $views/${design}_$kit_corner.lib
set early $views/${design}_${kit_corner}_early.lib

# write_timing_model sets port delays, port loads, derates and clock
# insertion aside while it writes. The constraints set no clock insertion,
# the derates are set to 1 and the output loads to 0 here. The port delays
# stay, because OpenSTA cannot drop an input delay with a reference pin, and
# the paths that they launch are left out by their startpoint below.
foreach side {early late} {
    set_timing_derate -$side -cell_delay 1.0
    set_timing_derate -$side -net_delay 1.0
}
# (at a level with tiles the outputs lost their load before the parasitics
# were read, which a later load would undo)
if {!$flat} {
    set_load 0 [all_outputs]
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# ---- Late view ------------------------------------------------------------
set handle [open $late]
set lines [split [read $handle] \n]
close $handle
if {![regexp {time_unit\s*:\s*"1(ps|ns)"} [join [lrange $lines 0 40] \n] -> unit]} {
    error "no time unit in $late"
}
set scale [dict get {ps 1e-12 ns 1e-9} $unit]

# Clock of each clock pin of the view
set clock_of {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of [get_full_name $source] [get_full_name $clock]
    }
}

# ---- Path arrivals --------------------------------------------------------
# {clock edge rf side} seconds: earliest (min) or latest (max) arrival at a
# pin of a path that a register launched, less its clock edge's time
proc register_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        foreach rf {rise fall} {
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock mark]} {
                    continue
                }
                if {[[[$path start_path] pin] is_top_level_port]} {
                    continue
                }
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
                set key [list $clock $edge $rf $side]
                if {![dict exists $found $key]
                    || ($side eq "min" ? $time < [dict get $found $key] : $time > [dict get $found $key])} {
                    dict set found $key $time
                }
            }
            $paths finish
        }
    }
    return $found
}

# {rf side} seconds: earliest or latest delay from an input to an output,
# measured from the input's own arrival
proc through_delays {input output} {
    set found {}
    foreach side {min max} {
        foreach rf {rise fall} {
            foreach end [find_timing_paths -from [sta::find_pin $input] -${rf}_to [sta::find_pin $output] \
                             -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                set path [$end path]
                set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
                dict set found [list $rf $side] $delay
            }
        }
    }
    return $found
}

# Table value at one load, linear between and beyond the axis points as
# OpenSTA reads it
proc table_at {axis values load} {
    set last [expr {[llength $axis] - 1}]
    set index 0
    while {$index < $last - 1 && $load > [lindex $axis [expr {$index + 1}]]} {
        incr index
    }
    set x0 [lindex $axis $index]
    set x1 [lindex $axis [expr {$index + 1}]]
    set y0 [lindex $values $index]
    set y1 [lindex $values [expr {$index + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# {min max} total load on a port's net inside the level, or "" for none
proc net_loads {name} {
    if {![llength [get_nets -quiet $name]]} {
        return ""
    }
    sta::redirect_string_begin
    report_net -digits 5 $name
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "report_net gave no total capacitance for $name"
    }
    return [list $low [expr {$high eq "" ? $low : $high}]]
}

proc numbers {text} {
    regexp -all -inline {[-0-9.]+(?:e[-+]?[0-9]+)?} $text
}

# ---- Early view -----------------------------------------------------------
# Each output table of a clock-to-output or combinational arc is moved down
# by the latest less the earliest delay of its pin, clock edge and
# transition. The table at the pin's own load must read the latest delay, so
# that a session that does not match the late view's writer stops here.
# Each input takes the load that the min paths see, with the cells' lower
# pin capacitance, so that a driver above is not timed slower than flat.
set edited {}
set pin ""
set related ""
set kind ""
set rf ""
set axis {}
set arrivals {}
set shifted 0
set checked 0
set worst_check 0.0
set spread {}
set lowered {}
set direction ""
foreach line $lines {
    if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set line [string map [list $name ${name}_early] $line]
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set kind ""
        set load ""
        set direction ""
    } elseif {[regexp {^\s*direction : (\S+);} $line -> direction]} {
    } elseif {$pin ne "" && $load eq "" && [regexp {^(\s*)capacitance : (\S+);} $line -> indent load]} {
        set loads [expr {$direction eq "input" ? [net_loads $pin] : ""}]
        if {[llength $loads]} {
            lassign $loads low high
            if {abs($high - $load) > 0.001} {
                error "$pin: capacitance $load in the late view, $high on its net"
            }
            set line [format "%scapacitance : %.4f;" $indent $low]
            lappend lowered [expr {$load - $low}]
        }
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> kind]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
        set rf [dict get {cell_rise rise cell_fall fall} $table]
    } elseif {[regexp {^\s*[a-z_]+\((?:scalar|template_\d+)\)} $line]} {
        set rf ""
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
        set axis [numbers $text]
    } elseif {[regexp {^(\s*)values\("([^"]*)"\);} $line -> indent text]
              && $rf ne "" && $kind in {rising_edge falling_edge combinational}} {
        if {$kind eq "combinational"} {
            if {![dict exists $arrivals $pin through $related]} {
                dict set arrivals $pin through $related [through_delays $related $pin]
            }
            set delays [dict get $arrivals $pin through $related]
            set keys [list [list $rf min] [list $rf max]]
        } else {
            if {![dict exists $clock_of $related]} {
                error "$pin: related pin $related of a $kind arc is no clock source"
            }
            if {![dict exists $arrivals $pin clocked]} {
                dict set arrivals $pin clocked [register_arrivals [sta::find_pin $pin]]
            }
            set delays [dict get $arrivals $pin clocked]
            set edge [dict get {rising_edge rise falling_edge fall} $kind]
            set keys [list [list [dict get $clock_of $related] $edge $rf min] \
                           [list [dict get $clock_of $related] $edge $rf max]]
        }
        foreach key $keys {
            if {![dict exists $delays $key]} {
                error "$pin: no $key path behind the $kind arc from $related"
            }
        }
        set earliest [expr {[dict get $delays [lindex $keys 0]] / $scale}]
        set latest [expr {[dict get $delays [lindex $keys 1]] / $scale}]
        set values [numbers $text]
        if {[llength $values] != [llength $axis] || $load eq ""} {
            error "$pin: a $table table that does not match its axis or pin load"
        }
        set check [expr {[table_at $axis $values $load] - $latest}]
        if {abs($check) > abs($worst_check)} {
            set worst_check $check
            set worst_check_pin "$pin $table"
        }
        incr checked
        set shift [expr {$latest - $earliest}]
        if {$shift < 0} {
            error "$pin: earliest $earliest after latest $latest"
        }
        dict lappend spread $kind $shift
        set line [format {%svalues("%s");} $indent \
            [join [lmap value $values {format %.5f [expr {$value - $shift}]}] ","]]
        incr shifted
    }
    lappend edited $line
}
if {!$shifted} {
    error "no clock-to-output or combinational table in $late"
}
if {abs($worst_check) > 0.1} {
    error "the late view reads $worst_check $unit off this session's latest delay ($worst_check_pin)"
}

set handle [open $early w]
puts -nonewline $handle [join $edited \n]
close $handle

# ---- Clock insertion ------------------------------------------------------
# The view's clock tree arcs are the earliest and latest arrival from an
# ideal edge at the clock pin without derates, at every clock pin with a
# timing check: registers, and the clock pins of blocks at a level with
# tiles. The integration notes count registers alone, from the pin's arrival
# with the constraints' driver and with the 0.95 and 1.05 derates.
proc insertion {clock pins side edge} {
    set mark [dict get {rise ^ fall v} $edge]
    set port [sta::find_pin [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
    set start ""
    set paths [[lindex [$port vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp " $clock (\[\\^v\]) " [$path tag] -> found_mark] && $found_mark eq $mark} {
            set start [$path arrival]
        }
    }
    $paths finish
    if {$start eq ""} {
        error "$clock has no $side $edge arrival at its own pin"
    }
    set found ""
    foreach pin $pins {
        set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp " $clock (\[\\^v\]) " [$path tag] -> found_mark] || $found_mark ne $mark} {
                continue
            }
            set time [expr {[$path arrival] - $start}]
            if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
                set found $time
            }
        }
        $paths finish
    }
    return $found
}

proc model_arc {text port kind table} {
    set pattern {pin\("PORT"\).*?timing_sense : positive_unate;\s*timing_type : KIND;\s*}
    append pattern {(?:[a-z_]+\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*)*?}
    append pattern {TABLE\(scalar\) \{\s*values\("([^"]*)"\)}
    if {![regexp [string map [list PORT $port KIND $kind TABLE $table] $pattern] $text -> value]} {
        return ""
    }
    return $value
}

set text [join $lines \n]
set rows {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set registers {}
    set blocks {}
    foreach pin [all_registers -clock $name -clock_pins] {
        if {!$flat && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend blocks $pin
        } else {
            lappend registers $pin
        }
    }
    foreach {kind side} {min_clock_tree_path min max_clock_tree_path max} {
        foreach {table edge} {cell_rise rise cell_fall fall} {
            set arc [model_arc $text $port $kind $table]
            if {$arc eq ""} {
                error "no $kind $table arc on $port in $late"
            }
            set measured [insertion $name [concat $registers $blocks] $side $edge]
            if {$measured eq ""} {
                error "$name reaches no clock pin of a register"
            }
            set measured [expr {$measured / $scale}]

            if {abs($arc - $measured) > 0.1} {
                error "$port $kind $table reads $arc $unit, the clock pins $measured $unit"
            }
            lappend rows [list $name $kind $edge $arc $measured]
        }
    }
    set ::clock_registers($name) $registers
    set ::clock_blocks($name) $blocks
}

# From the view's definition to the integration notes' one, one step at a
# time: the derates first, then the driver on the clock pin
proc insertion_step {label} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        foreach set {registers blocks} {
            set pins [set ::clock_${set}($name)]
            if {[llength $pins]} {
                lappend ::steps [list $name $set $label [expr {[insertion $name $pins min rise] / $::scale}] \
                                     [expr {[insertion $name $pins max rise] / $::scale}]]
            }
        }
    }
}

set steps {}
insertion_step "ideal edge, no derate"
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
insertion_step "ideal edge, derated"
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports [lmap clock [all_clocks] {
    get_full_name [lindex [get_property $clock sources] 0]}]]
insertion_step "BUFx2 driver, derated"

# ---- Report ---------------------------------------------------------------
set report [open $build/reports/views_${kit_corner}_early.txt w]
puts $report [format "%-30s %s from %s" view [file tail $early] [file tail $late]]
puts $report [format "%-30s %d tables, at most %.2f %s off the latest delay at the pin load (%s)" \
    "late tables checked" $checked $worst_check $unit $worst_check_pin]
puts $report [format "%-30s %d pins, %.2f to %.2f fF less" "early input capacitance" [llength $lowered] \
    [tcl::mathfunc::min {*}$lowered] [tcl::mathfunc::max {*}$lowered]]
dict for {kind shifts} $spread {
    puts $report [format "%-30s %d tables, %.1f to %.1f %s earlier" "early $kind" [llength $shifts] \
        [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts] $unit]
}
foreach row $rows {
    lassign $row name kind edge arc measured
    puts $report [format "%-30s %-9s %-4s %8.1f %s, clock pins %8.1f %s" $kind $name $edge $arc $unit $measured $unit]
}
foreach step $steps {
    lassign $step name set label earliest latest
    puts $report [format "%-30s %-9s %-10s %-22s %8.1f to %.1f %s" "insertion, rise" $name $set $label \
        $earliest $latest $unit]
}
close $report
puts [exec cat $build/reports/views_${kit_corner}_early.txt]
