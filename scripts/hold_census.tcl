# ---------------------------------------------------------------------------
# hold_census.tcl  Hold buffers, dummy loads and scan enable tree
# ---------------------------------------------------------------------------
# openroad -exit -no_init -no_splash scripts/hold_census.tcl, with
# CENSUS_LEVEL (lsq_tile or lsq_top) and CENSUS_DB (6_cts.odb or a later
# database, or .def with CENSUS_LEFS). CENSUS_BUILD holds the synthesis
# report (by default the database's folder), CENSUS_REPORT names the report
# (by default build/checks/census/LEVEL_STAGE.txt).
# Whatever cannot be read or classified stops the run with an error.
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "census: $name is not set"
    }
    return $default
}

set level [setting CENSUS_LEVEL]
if {$level ni {lsq_tile lsq_top}} {
    error "census: unknown level $level"
}
set design_path [setting CENSUS_DB]
if {![file isfile $design_path]} {
    error "census: no database $design_path"
}
set stage [file rootname [file tail $design_path]]
set build [setting CENSUS_BUILD [file dirname $design_path]]
set report_path [setting CENSUS_REPORT build/checks/census/${level}_$stage.txt]

# ---- Design ----------------------------------------------------------------
if {[file extension $design_path] eq ".def"} {
    foreach lef [setting CENSUS_LEFS] {
        read_lef $lef
    }
    read_def $design_path
} else {
    read_db $design_path
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "census: $design_path holds no design"
}
if {[$block getName] ne $level} {
    error "census: $design_path holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

# Hold repair starts at the clock tree stage, so a database without a tree
# would give a census of nothing
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree_buffers
    }
}
if {$tree_buffers == 0} {
    error "census: $design_path has no clock tree buffers (clkbuf_*), so it is from before 6_cts"
}

# ---- Cell kinds ------------------------------------------------------------
# A repeater is a kit buffer or inverter. A kit cell with a CLK pin is a
# register, latch or clock gate; any other kit cell is combinational.
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc is_kit_cell {master} {
    regexp {_ASAP7_75t_(L|SL|R)$} [$master getName]
}

proc is_buffer {master} {
    regexp {^(BUF|HB)\w*_ASAP7_75t_(L|SL|R)$} [$master getName]
}

proc is_repeater {master} {
    regexp {^(BUF|HB|INV|CKINVDC)\w*_ASAP7_75t_(L|SL|R)$} [$master getName]
}

proc is_tie {master} {
    expr {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}}
}

proc is_register {master} {
    expr {[$master findMTerm CLK] ne "NULL"}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc input_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# Input and output net of a repeater
proc repeater_nets {inst} {
    set inputs [input_iterms $inst]
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        error "census: [$inst getName] ([[$inst getMaster] getName]) is not a one-input, one-output repeater"
    }
    set in [[lindex $inputs 0] getNet]
    set out [[lindex $outputs 0] getNet]
    if {$in eq "NULL" || $out eq "NULL"} {
        error "census: [$inst getName] has an unconnected pin"
    }
    return [list $in $out]
}

proc input_iterms_of_net {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

# ---- Sinks through repeaters -----------------------------------------------
proc scan_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return [regexp {^scan_in(\[\d+\])?$} $pin]
    }
    expr {[is_kit_cell $master] && $pin eq "SI"}
}

# Scan sinks alone, through repeaters
proc ends_on_scan {start} {
    set queue [list $start]
    set seen {}
    set sinks 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1

        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} continue
            incr sinks
            if {![string match scan_out* [$bterm getName]]} {
                return 0
            }
        }
        foreach iterm [input_iterms_of_net $net] {
            set inst [$iterm getInst]
            if {[is_repeater [$inst getMaster]]} {
                lappend queue [lindex [repeater_nets $inst] 1]
                continue
            }
            incr sinks
            if {![scan_sink $iterm]} {
                return 0
            }
        }
    }
    if {$sinks == 0} {
        error "census: net [$start getName] reaches no sink through its repeaters"
    }
    return 1
}

# ---- Sources through repeaters and logic -----------------------------------
# Source through repeaters: kind, name, driving pin
proc source_of {net} {
    for {set step 0} {$step < 1000} {incr step} {
        set bterm [input_port $net]
        if {$bterm ne ""} {
            return [list port [$bterm getName] NULL]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "census: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            return [list tile [pin_name $driver] $driver]
        }
        if {![is_kit_cell $master]} {
            error "census: [pin_name $driver] is on [$master getName], no kit cell"
        }
        if {[is_tie $master]} {
            return [list tie [pin_name $driver] $driver]
        }
        if {[is_register $master]} {
            return [list register [pin_name $driver] $driver]
        }
        if {![is_repeater $master]} {
            return [list logic [pin_name $driver] $driver]
        }
        set net [lindex [repeater_nets $inst] 0]
    }
    error "census: net [$net getName] is more than 1000 repeaters from its source"
}

# Fan-in of a net through repeaters and combinational logic: "state" when
# it holds a register, latch, clock gate or tile output, else "port" when
# it holds an input port, else "const" (tie cells alone)
proc fan_in {net} {
    set id [$net getId]
    if {[dict exists $::fan_in $id]} {
        set known [dict get $::fan_in $id]
        if {$known eq "open"} {
            error "census: combinational loop through net [$net getName]"
        }
        return $known
    }
    dict set ::fan_in $id open

    lassign [source_of $net] kind name driver
    switch $kind {
        port     { set result port }
        tie      { set result const }
        register -
        tile     { set result state }
        logic {
            set result const
            foreach iterm [input_iterms [$driver getInst]] {
                if {[$iterm getNet] eq "NULL"} {
                    error "census: [pin_name $iterm] is unconnected"
                }
                set input [fan_in [$iterm getNet]]
                if {$input eq "state"} {
                    set result state
                    break
                }
                if {$input eq "port"} {
                    set result port
                }
            }
        }
    }
    dict set ::fan_in $id $result
    return $result
}
set fan_in {}

# 1 when some input of a gate has a fan-in of input ports alone
proc port_fed_input {driver} {
    foreach iterm [input_iterms [$driver getInst]] {
        if {[$iterm getNet] eq "NULL"} {
            error "census: [pin_name $iterm] is unconnected"
        }
        if {[fan_in [$iterm getNet]] eq "port"} {
            return 1
        }
    }
    return 0
}

# ---- Scan enable tree ------------------------------------------------------
# Every buffer reached from scan_en through buffers alone is on the tree,
# and every other pin that the tree reaches must be an SE pin or a tile's
# scan_en. Depth counts the buffers between the port and a sink.
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
    error "census: $level has no scan_en port"
}
if {[$scan_port getNet] eq "NULL"} {
    error "census: port scan_en is on no net"
}
# Breadth first from the port
set scan_tree {}
set scan_sinks [dict create flop 0 gate 0 tile 0]
set scan_depth -1
set scan_deepest ""
set queue [list [list [$scan_port getNet] 0]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            error "census: scan_en reaches port [$bterm getName]"
        }
    }
    foreach iterm [input_iterms_of_net $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_buffer $master]} {
            dict set scan_tree [$inst getId] [expr {$depth + 1}]
            lappend queue [list [lindex [repeater_nets $inst] 1] [expr {$depth + 1}]]
            continue
        }
        if {[$master isBlock] && $pin eq "scan_en"} {
            dict incr scan_sinks tile
        } elseif {[is_kit_cell $master] && $pin eq "SE"} {
            dict incr scan_sinks [expr {[string match ICG* [$master getName]] ? "gate" : "flop"}]
        } else {
            error "census: scan_en reaches [pin_name $iterm] ([$master getName]), no SE pin"
        }
        if {$depth > $scan_depth} {
            set scan_depth $depth
            set scan_deepest [pin_name $iterm]
        }
    }
}
if {$scan_depth < 0} {
    error "census: scan_en reaches no SE pin"
}

# ---- Hold buffers ----------------------------------------------------------
# Hold buffers are named as final.tcl counts them. Each takes the first
# class whose rule holds, in the order below, so it lands in exactly one:
# scan_en is itself an input port, and a scan_in port's buffers end on
# scan sinks, so both come ahead of input_port. Repeaters are buffers and
# inverters; the scan_en tree passes through buffers alone.
# A path is walked back through repeaters and through gates whose fan-in is
# input ports and ties alone, and starts where the walk stops. The gate
# ahead of an enable register's D pin also takes that register's output,
# so a port's path stops there, and it counts by the gate's port-fed input.
set classes {scan_en scan_hop input_port other}
set rules {
    scan_en    "on the scan_en tree: reached from the scan_en port through buffers alone"
    scan_hop   "every sink through repeaters is a scan flop's SI, a tile's scan_in or a scan_out port"
    input_port "the path starts at an input port, or at a gate with an input fed by input ports alone"
    other      "the path starts at a register, latch, clock gate or tile output, or at a gate with no such input"
}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
    set sources($class) {}
}
set masters {}
set by_master {}
set other_examples {}

# Class of each buffer
foreach inst [$block getInsts] {
    if {![regexp {(^|/)(hold|eco_hold)\d} [$inst getName]]} continue
    set master [$inst getMaster]
    if {![is_buffer $master]} {
        error "census: hold buffer [$inst getName] is a [$master getName], not a buffer"
    }
    lassign [repeater_nets $inst] in out
    lassign [source_of $in] kind name driver

    if {[dict exists $scan_tree [$inst getId]]} {
        set class scan_en
    } elseif {[ends_on_scan $out]} {
        set class scan_hop
    } else {
        switch [fan_in $in] {
            port {
                set class input_port
                if {$kind eq "logic"} {
                    set kind "port logic"
                }
            }
            state {
                if {$kind eq "logic" && [port_fed_input $driver]} {
                    set class input_port
                    set kind "port-fed gate"
                } else {
                    set class other
                    if {$kind eq "logic"} {
                        set kind "other gate"
                    }
                    if {[llength $other_examples] < 5} {
                        lappend other_examples "[$inst getName] ($name)"
                    }
                }
            }
            const {
                error "census: hold buffer [$inst getName] carries a constant from $name"
            }
            default {
                error "census: hold buffer [$inst getName] has no class"
            }
        }
    }
    incr count($class)
    set area($class) [expr {$area($class) + [master_area $master]}]
    dict incr sources($class) $kind
    dict incr masters [$master getName]
    dict incr by_master "[$master getName] $class"
}

# Totals
set hold_total 0
set hold_area 0.0
foreach class $classes {
    incr hold_total $count($class)
    set hold_area [expr {$hold_area + $area($class)}]
}

# ---- Cells and dummy loads -------------------------------------------------
# The rule of final.tcl's cells (no fill, decap or tap), with the tile
# instances left out, which final.tcl counts
set cells 0
set tiles 0
set unplaced {}
set dummy_loads 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {(^|/)clkload\d} [$inst getName]]} {
        incr dummy_loads
    }
    if {[string match *SPACER [$master getType]] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    if {[$master isBlock]} {
        incr tiles
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    incr cells
}
if {[llength $unplaced]} {
    error "census: [llength $unplaced] cells are not placed, such as [lrange $unplaced 0 4]"
}

# ---- Synthesized cells -----------------------------------------------------
# Synthesis report, else the netlist by cell_mix.py
set synth_report $build/reports/synth_cells.txt
set synth_netlist $build/1_synth.v
if {[file isfile $synth_report]} {
    set handle [open $synth_report]
    set text [read $handle]
    close $handle
    set synth_source $synth_report
} elseif {[file isfile $synth_netlist]} {
    set text [exec [setting PYTHON_EXE python3] [file dirname [info script]]/cell_mix.py $synth_netlist $level]
    set synth_source "$synth_netlist, counted by cell_mix.py"
} else {
    error "census: neither $synth_report nor $synth_netlist exists"
}
if {![regexp -line {^cells\s+(\d+)\s*$} $text -> synth_cells]} {
    error "census: no cell count in $synth_source"
}

# ---- Report ----------------------------------------------------------------
proc line {key value} {
    lappend ::lines [format "%-20s %s" $key $value]
}

proc row {format args} {
    lappend ::lines [string trimright [format $format {*}$args]]
}

proc listed {counts} {
    set parts {}
    foreach {key value} $counts {
        lappend parts "$key $value"
    }
    return [join $parts ", "]
}

# Key figures
set lines {}
line level               $level
line database            $design_path
line stage               $stage
line hold_buffers        $hold_total
line hold_buffer_area    [format "%.1f um2" $hold_area]
line cells               "$cells (placed, no fill, decap, tap or tile)"
line tile_instances      $tiles
line synthesized_cells   "$synth_cells ($synth_source)"
line dummy_clock_loads   $dummy_loads
line scan_en_buffers     [dict size $scan_tree]
line scan_en_sinks       [format "%d (%d flop SE, %d clock gate SE, %d tile scan_en)" \
    [expr {[dict get $scan_sinks flop] + [dict get $scan_sinks gate] + [dict get $scan_sinks tile]}] \
    [dict get $scan_sinks flop] [dict get $scan_sinks gate] [dict get $scan_sinks tile]]
line scan_en_depth       "$scan_depth buffers, to $scan_deepest"
if {[llength $other_examples]} {
    line other_first     [join $other_examples ", "]
}

# Class table
lappend lines ""
lappend lines "Hold buffers by class, with the start of the path through the buffer."
lappend lines ""
set format "%-11s %8s %11s  %s"
row $format Class Buffers "Area (um2)" Sources
foreach class $classes {
    row $format $class $count($class) [format %.1f $area($class)] [listed $sources($class)]
}
row $format total $hold_total [format %.1f $hold_area] ""

lappend lines ""
lappend lines "Each hold buffer takes the first of these classes whose rule holds."
lappend lines ""
foreach class $classes {
    row "%-11s %s" $class [dict get $rules $class]
}
lappend lines ""
lappend lines "Hold buffers are the instances named (^|/)(hold|eco_hold)\\d, dummy loads those"
lappend lines "named (^|/)clkload\\d. Repeaters are the kit's buffers and inverters. A kit cell"
lappend lines "with a CLK pin is a register, latch or clock gate, and any other is"
lappend lines "combinational logic. The path through a buffer is walked back through"
lappend lines "repeaters, and through gates whose fan-in is input ports and tie cells alone"
lappend lines "(a port logic start). It starts where the walk stops."

# Master table
lappend lines ""
lappend lines "Hold buffers by cell master."
lappend lines ""
set format "%-20s %8s %8s %9s %11s %6s %11s"
row $format Master Buffers scan_en scan_hop input_port other "Area (um2)"
foreach master [lsort [dict keys $masters]] {
    set fields [list $master [dict get $masters $master]]
    foreach class $classes {
        lappend fields [expr {[dict exists $by_master "$master $class"] ? [dict get $by_master "$master $class"] : 0}]
    }
    set each [master_area [[ord::get_db] findMaster $master]]
    lappend fields [format %.1f [expr {$each * [dict get $masters $master]}]]
    row $format {*}$fields
}

# Written and printed
file mkdir [file dirname $report_path]
set handle [open $report_path w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "census: written to $report_path"
