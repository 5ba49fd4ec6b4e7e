# ---------------------------------------------------------------------------
# view_lib.tcl  Port limits and clock insertion report of a timing view
# ---------------------------------------------------------------------------
# Sourced by abstract.tcl, which writes a level's view on its own database,
# and by flat_model.tcl, which writes a level with tiles from its netlists
# timed flat.

# Writes each port's limits {pin {attribute value}} into the view after the
# pin's capacitance
proc add_port_limits {liberty port_limits} {
    set handle [open $liberty]
    set lines [split [read $handle] \n]
    close $handle
    set edited {}
    set pin ""
    set written 0
    foreach line $lines {
        lappend edited $line
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^(\s*)capacitance : } $line -> indent]} {
            if {[dict exists $port_limits $pin]} {
                dict for {attribute value} [dict get $port_limits $pin] {
                    lappend edited [format "%s%s : %.4f;" $indent $attribute $value]
                }
                incr written
            }
            set pin ""
        }
    }
    if {$written != [dict size $port_limits]} {
        error "limits written on $written of [dict size $port_limits] pins of $liberty"
    }
    set handle [open $liberty w]
    puts -nonewline $handle [join $edited \n]
    close $handle
}

# The view's clock insertion arcs and limits, to a report. The level above
# balances its tree against these arcs.
proc report_view {liberty report_path} {
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    set report [open $report_path w]
    puts $report [format "%-26s %s" view [file tail $liberty]]
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set values {}
        foreach {match body} [regexp -all -inline "timing_type : $kind;(.*?)\n *\}\n *\}" $text] {
            foreach number [regexp -all -inline {[-0-9.]+(?:e-?[0-9]+)?} [lindex [regexp -inline {values\s*\(([^)]*)\)} $body] 1]] {
                lappend values $number
            }
        }
        if {![llength $values]} {
            error "no $kind arc in $liberty"
        }
        puts $report [format "%-26s %.1f to %.1f ps" $kind [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    foreach {attribute unit} {max_transition ps max_capacitance fF} {
        set values [lmap {match value} [regexp -all -inline "$attribute : (\\S+);" $text] {set value}]
        puts $report [format "%-26s %.1f to %.1f %s on %d pins" $attribute \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $unit [llength $values]]
    }
    close $report
    puts [exec cat $report_path]
}
