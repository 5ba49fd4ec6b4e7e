# ---------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, layer and scan targets of a level
# ---------------------------------------------------------------------------
# openroad -exit -no_init scripts/check_floorplan.tcl, with CHECK_LEVEL
# (lsq_tile or lsq_top) and CHECK_DESIGN (.odb, or .def with CHECK_LEFS).
# Any item that cannot be judged fails, and so does the whole run.

set failures 0
proc verdict {item ok detail} {
    puts [format "%-5s %-26s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

# ---- Targets ---------------------------------------------------------------
# Each chain is given as bit {clock tile_segments}
set targets {
    lsq_tile {
        utilization 62 aspect 2 top_layer M6 pin_layers {M4 M6} supply_layer M6
        chains {0 {clk 0} 1 {clk 0}}
    }
    lsq_top {
        top_layer M7 supply_layer M9 channel 10
        sides {south {agu_* dc_* fwd_* viol_* rst_n scan_* test_mode clk}
               north {disp_* rob_*} west {ring_*}}
        side_layers {south {M5 M7} north {M5 M7} west {M4 M6} east {M4 M6}}
        chains {0 {{} 4} 1 {{} 4} 2 {{} 4} 3 {{} 4} 4 {clk 0} 5 {clk 0} 6 {ring_clk 0}}
    }
}
set utilization_tolerance 0.5
set slvt_limit 25.0

# ---- Flow settings ---------------------------------------------------------
proc read_settings {path} {
    set settings {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $handle
    return $settings
}

proc setting {name} {
    if {![dict exists $::settings $name]} {
        error "flow/$::level/config.mk sets no $name"
    }
    dict get $::settings $name
}

# ---- Design ----------------------------------------------------------------
proc open_checked_design {path} {
    if {![file exists $path]} {
        error "no design file $path"
    }
    if {[file extension $path] eq ".def"} {
        foreach lef $::env(CHECK_LEFS) {
            read_lef $lef
        }
        read_def $path
    } else {
        read_db $path
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        return 0
    }
    return $number
}

# The edge of box that touches the outline, or "inside"
proc edge_of {box outline} {
    if {[$box xMin] <= [$outline xMin]} { return west }
    if {[$box xMax] >= [$outline xMax]} { return east }
    if {[$box yMin] <= [$outline yMin]} { return south }
    if {[$box yMax] >= [$outline yMax]} { return north }
    return inside
}

# ---- Common checks ---------------------------------------------------------
proc check_placed {} {
    set unplaced 0
    foreach inst [$::block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    verdict placed [expr {$unplaced == 0}] "$unplaced instances not placed"
}

# Routed signal wires are left to the sign-off routing check and its top layer
proc check_layers {top_layer supply_layer} {
    set top [layer_number $top_layer]
    set supply_top [layer_number $supply_layer]
    set signal_above 0
    set supply_above 0
    foreach net [$::block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    set via [$wire getTechVia]
                    if {$via eq "NULL"} {
                        set via [$wire getBlockVia]
                    }
                    set layer [$via getTopLayer]
                } else {
                    set layer [$wire getTechLayer]
                }
                set number [layer_number [$layer getName]]
                if {$supply && $number > $supply_top} { incr supply_above }
                if {!$supply && $number > $top} { incr signal_above }
            }
        }
    }
    verdict signal_layers [expr {$signal_above == 0}] "$signal_above special signal shapes above $top_layer"
    verdict supply_layers [expr {$supply_above == 0}] "$supply_above supply shapes above $supply_layer"
}

proc check_supply_pins {layer} {
    foreach name {VDD VSS} {
        set bterm [$::block findBTerm $name]
        set layers {}
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        set layers [lsort -unique $layers]
        verdict supply_pins_$name [expr {$layers eq $layer}] "on [expr {$layers eq {} ? {no layer} : $layers}]"
    }
}

# Follows a scan path from a net through buffers, inverters and tile
# instances, and returns the scan inputs, tile scan pins and outputs found.
proc scan_successors {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [$master getName]]} {
                if {$pin eq "SI"} {
                    lappend found [list flop $inst]
                }
            } elseif {[$master isBlock]} {
                if {[regexp {^scan_in(\[\d+\])?$} $pin -> bit]} {
                    set next [[$inst findITerm scan_out$bit] getNet]
                    if {$next ne "NULL"} {
                        lappend found [list block $inst $next]
                    }
                }
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# The port that drives a net through buffers and inverters, and in
# ::root_depth the number of cells passed. The routed top's scan_en reaches
# its flops through up to 75 buffers in series, past an earlier limit of 64.
proc clock_root {net} {
    for {set depth 0} {$depth < 512} {incr depth} {
        set ::root_depth $depth
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return unknown
        }
        set inst [$driver getInst]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return unknown
        }
        set net [$input getNet]
    }
    return unknown
}

proc check_chains {chains} {
    set flops {}
    foreach inst [$::block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set flops [$inst getName] 0
        }
    }
    set total_flops [dict size $flops]
    dict for {bit expected} $chains {
        lassign $expected clock segments
        set scan_in [$::block findBTerm "scan_in\[$bit\]"]
        if {$scan_in eq "NULL" && $bit == 0} {
            set scan_in [$::block findBTerm scan_in]
        }
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            verdict chain_$bit 0 "no scan_in\[$bit\]"
            continue
        }
        set net [$scan_in getNet]
        set length 0
        set blocks 0
        set clocks {}
        set ending ""
        while {1} {
            set next [scan_successors $net]
            if {[llength $next] != 1} {
                set ending "[llength $next] successors after $length flops"
                break
            }
            lassign [lindex $next 0] kind object net
            if {$kind eq "port"} {
                set ending "ends at [$object getName]"
                break
            }
            if {$kind eq "block"} {
                incr blocks
                continue
            }
            set name [$object getName]
            if {[dict get $flops $name]} {
                set ending "loops at $name"
                break
            }
            dict set flops $name 1
            incr length
            lappend clocks [clock_root [[$object findITerm CLK] getNet]]
            set net [[$object findITerm QN] getNet]
            if {$net eq "NULL"} {
                set ending "$name drives nothing"
                break
            }
        }
        set clocks [lsort -unique $clocks]
        set end "ends at [string map {scan_in scan_out} [$scan_in getName]]"
        set ok [expr {$ending eq $end && $clocks eq $clock && $blocks == $segments && $length + $blocks > 0}]
        verdict chain_$bit $ok "$length flops, $blocks tile segments, clock [expr {$clocks eq {} ? {none} : $clocks}], $ending"
    }
    set unchained [llength [lsearch -all [dict values $flops] 0]]
    verdict chain_coverage [expr {$unchained == 0}] "$unchained of $total_flops scan flops on no chain"

    if {[$::block findBTerm scan_en] eq "NULL"} {
        verdict scan_enable 0 "no scan_en port"
        return
    }
    set wrong 0
    set deepest 0
    foreach inst [$::block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {[clock_root [[$inst findITerm SE] getNet]] ne "scan_en"} {
                incr wrong
            }
            set deepest [expr {max($deepest, $::root_depth)}]
        }
    }
    verdict scan_enable [expr {$wrong == 0}] "$wrong scan flops whose SE does not come from scan_en (up to $deepest cells deep)"
}

# Taps, fill and decap carry no logic and take the flavour of the row
proc is_physical {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc check_vt_mix {} {
    set cells 0
    set slvt 0
    foreach inst [$::block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt] && ![is_physical [$inst getMaster]]} {
            incr cells
            if {$vt eq "SL"} {
                incr slvt
            }
        }
    }
    if {$cells == 0} {
        verdict slvt_share 0 "no kit cells"
        return
    }
    set share [expr {100.0 * $slvt / $cells}]
    verdict slvt_share [expr {$share <= $::slvt_limit}] [format "%.1f %% of %d cells (at most %.0f %%)" $share $cells $::slvt_limit]
}

# ---- Tile ------------------------------------------------------------------
proc check_lsq_tile {targets} {
    set die [$::block getDieArea]
    set core [$::block getCoreArea]

    set target [dict get $targets utilization]
    verdict setting_utilization [expr {[setting CORE_UTILIZATION] == $target}] "CORE_UTILIZATION [setting CORE_UTILIZATION] (target $target)"
    verdict setting_aspect [expr {[setting ASPECT_RATIO] == [dict get $targets aspect]}] "ASPECT_RATIO [setting ASPECT_RATIO]"
    verdict setting_top_layer [expr {[setting MAX_ROUTING_LAYER] eq [dict get $targets top_layer]}] "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER]"
    verdict setting_pin_layers [expr {[lsort [setting PIN_LAYERS]] eq [dict get $targets pin_layers]}] "PIN_LAYERS [setting PIN_LAYERS]"

    verdict outline [expr {[$die dy] == [dict get $targets aspect] * [$die dx]}] \
        [format "%.3f x %.3f um" [um [$die dx]] [um [$die dy]]]

    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set property [odb::dbDoubleProperty_find $::block synth_cell_area]
    if {$property eq "NULL"} {
        verdict utilization 0 "the database holds no synth_cell_area"
    } else {
        set utilization [expr {100.0 * [$property getValue] / $core_area}]
        verdict utilization [expr {abs($utilization - $target) <= $::utilization_tolerance}] \
            [format "%.2f %% synthesized cells over core (target %s +- %s)" $utilization $target $::utilization_tolerance]
    }
    set placed 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
            set placed [expr {$placed + [master_area $master]}]
        }
    }
    puts [format "info  %-26s %.2f %% of the core after scan, taps and repair, fill and decap left out" placed_utilization [expr {100.0 * $placed / $core_area}]]

    set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
                      [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
    set widest [tcl::mathfunc::max {*}$margins]
    verdict keep_out [expr {$widest <= 10.0}] [format "core margins %s um (at most 10)" $margins]

    set wrong 0
    set pins 0
    foreach bterm [$::block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr pins
                set layer [[$box getTechLayer] getName]
                if {[edge_of $box $die] ne "west" || $layer ni [dict get $targets pin_layers]} {
                    incr wrong
                }
            }
        }
    }
    verdict pin_side [expr {$pins > 0 && $wrong == 0}] "$wrong of $pins signal pins off the west edge or off [dict get $targets pin_layers]"

    check_supply_pins [dict get $targets supply_layer]
    check_layers [dict get $targets top_layer] [dict get $targets supply_layer]
    check_placed
    check_chains [dict get $targets chains]
    check_vt_mix
}

# ---- Top -------------------------------------------------------------------
proc check_lsq_top {targets} {
    set die [$::block getDieArea]
    set core [$::block getCoreArea]
    set limit [dict get $targets channel]

    verdict setting_top_layer [expr {[setting MAX_ROUTING_LAYER] eq [dict get $targets top_layer]}] "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER]"
    verdict setting_channel [expr {[setting CHANNEL] <= $limit}] "CHANNEL [setting CHANNEL] um (at most $limit)"

    # Tile columns
    set tiles {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {u_tile(\d+)$} [$inst getName] -> bank]} {
            dict set tiles $bank $inst
        }
    }
    verdict tiles [expr {[lsort -integer [dict keys $tiles]] eq {0 1 2 3 4 5 6 7}}] "banks [lsort -integer [dict keys $tiles]]"
    if {[dict size $tiles] != 8} {
        return
    }
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set wrong {}
    dict for {bank inst} $tiles {
        set box [$inst getBBox]
        set west [expr {[$box xMax] <= $centre}]
        set orient [$inst getOrient]
        if {$bank < 4 && (!$west || $orient ne "MY")} { lappend wrong "u_tile$bank $orient" }
        if {$bank >= 4 && ($west || $orient ne "R0")} { lappend wrong "u_tile$bank $orient" }

        # The pins face the spine when they lie on the tile's side nearer the centre
        set sides {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                set pin [$iterm getBBox]
                lappend sides [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $centre) < abs(([$box xMin] + [$box xMax]) / 2 - $centre) ? "spine" : "outside"}]
            }
        }
        if {"outside" in $sides} { lappend wrong "u_tile$bank pins away from the spine" }
    }
    verdict tile_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "banks 0-3 MY west, 4-7 R0 east, pins toward the spine"}]

    foreach column {{0 1 2 3} {7 6 5 4}} {
        foreach lower [lrange $column 0 2] upper [lrange $column 1 3] {
            set below [[dict get $tiles $lower] getBBox]
            set above [[dict get $tiles $upper] getBBox]
            set gap [um [expr {[$above yMin] - [$below yMax]}]]
            set blocked 0
            foreach blockage [$::block getBlockages] {
                set area [$blockage getBBox]
                if {[$area xMin] <= [$below xMin] && [$area xMax] >= [$below xMax] && [$area yMin] <= [$below yMax] && [$area yMax] >= [$above yMin]} {
                    set blocked 1
                }
            }
            set intruders 0
            foreach inst [$::block getInsts] {
                if {[[$inst getMaster] isBlock]} continue
                set cell [$inst getBBox]
                if {[$cell xMax] > [$below xMin] && [$cell xMin] < [$below xMax] && [$cell yMax] > [$below yMax] && [$cell yMin] < [$above yMin]} {
                    incr intruders
                }
            }
            verdict channel_${lower}_$upper [expr {$gap > 0 && $gap <= $limit && $blocked && $intruders == 0}] \
                [format "%.3f um, %s, %d cells inside" $gap [expr {$blocked ? "blocked" : "no placement blockage"}] $intruders]
        }
    }

    set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
                      [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
    verdict keep_out [expr {[tcl::mathfunc::max {*}$margins] <= $limit}] [format "core margins %s um (at most %s)" $margins $limit]

    # Pin sides and layers
    set wrong 0
    set pins 0
    set unlisted {}
    foreach bterm [$::block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set side ""
        dict for {edge patterns} [dict get $targets sides] {
            foreach pattern $patterns {
                if {$side eq "" && [string match $pattern $name]} { set side $edge }
            }
        }
        if {$side eq ""} {
            lappend unlisted $name
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr pins
                set edge [edge_of $box $die]
                set layer [[$box getTechLayer] getName]
                if {$edge ne $side || $layer ni [dict get $targets side_layers $edge]} {
                    incr wrong
                }
            }
        }
    }
    verdict pin_side [expr {$pins > 0 && $wrong == 0 && ![llength $unlisted]}] \
        "$wrong of $pins signal pins off their edge or layers, [llength $unlisted] ports with no edge"

    check_supply_pins [dict get $targets supply_layer]
    check_layers [dict get $targets top_layer] [dict get $targets supply_layer]
    check_placed
    check_chains [dict get $targets chains]
    check_vt_mix
}

# ---- Run -------------------------------------------------------------------
if {[catch {
    set level $::env(CHECK_LEVEL)
    if {![dict exists $targets $level]} {
        error "unknown level $level"
    }
    set settings [read_settings flow/$level/config.mk]
    open_checked_design $::env(CHECK_DESIGN)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set shape [odb::dbShape]
    puts "checking $::env(CHECK_DESIGN) as $level"
    check_$level [dict get $targets $level]
} message]} {
    puts "ERROR $message"
    puts "CHECK FAIL: could not run"
    exit 1
}
if {$failures} {
    puts "CHECK FAIL: $failures items"
    exit 1
}
puts "CHECK PASS"
exit 0
