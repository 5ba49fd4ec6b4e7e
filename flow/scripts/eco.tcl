# ---------------------------------------------------------------------------
# eco.tcl  Hold and slew repair on the routed database
# ---------------------------------------------------------------------------
# Every cell that was there before keeps its place: the other cells are
# locked while the new and resized ones are legalized. Only the nets whose
# pins changed or moved lose their wires and are routed again, from an
# incremental global route. Setup is mended here only where a level asks
# for its wide nets to be split; threshold swaps follow in swap_find.tcl.
source flow/scripts/open.tcl
source flow/scripts/hold.tcl
read_libraries {slow fast}
# At a level with tiles, min paths take the tiles' early views: the late
# view holds each tile output's latest clock-to-output, and on the top of
# run top-eco-rounds the ECO read the paths out of u_tile1 at +6.3 ps of
# hold at FF that flat timing read at -0.6 ps. The early view's tables lie
# 7.9 to 10.7 ps below the late ones at FF (run views-hold-model).
if {[info exists ::env(TILE_LEF)]} {
    foreach corner {slow fast} {
        read_liberty -corner $corner -min [file rootname $::env(TILE_[string toupper $corner]_LIB)]_early.lib
    }
}
open_design $build/7_2_route.odb

# ---- Extracted timing ------------------------------------------------------
# The SPEF comes from a session of its own (extract.tcl), because extraction
# rewrites the routed wires of the session's database. The ECO routed from
# such a database once, and the router saw 1.39 million markers and crashed.
read_routed_constraints $build/7_2_route.spef func
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set margin [expr {double($::env(ECO_HOLD_MARGIN))}]
set hold_cell BUFx2_ASAP7_75t_L

if {![grt::have_routes]} {
    error "7_2_route.odb holds no global routes for an incremental route"
}

proc timing_line {label} {
    set line [format "%-8s" $label]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        append line [format "  setup_%s %7.1f ps  hold_%s %6.1f ps" $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    append line [format "  slew_pins %d  cap_pins %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return $line
}

# The port budgets' reference register of clk, against the mean of each
# corner. Sign-off picks it one corner a session, this session over both.
# The top's SDC also picks one for ring_clk, and the array holds both in no
# fixed order.
sta::worst_slack_cmd max
set reference ""
foreach {key pin} [array get ::clock_arrival::chosen] {
    if {[string match clk,* $key]} {
        set reference $pin
    }
}
if {$reference eq ""} {
    error "the SDC chose no reference register for clk"
}
set reference_line [format "%-22s %s" reference [get_full_name $reference]]
set reference_offset {}
foreach corner {slow fast} {
    set latency [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] clk $corner]
    dict set reference_offset $corner [expr {1e12 * $latency - [mean_clock_arrival clk $corner]}]
    append reference_line [format "  %s %+.1f ps" $corner [dict get $reference_offset $corner]]
}
puts $reference_line

set summary [list [timing_line before]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_drv_before.txt
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -digits 1 > $build/reports/eco_hold_before_$corner.txt
}

# ---- Clock leaves of capture misses, by flavour ----------------------------
# A register's capture edge can come a few ps later, where the paths that it
# launches have room, by a slower flavour of the same leaf buffer: same
# footprint, same pins, so its wires stay. The tile's input registers behind
# the valid ports' enable fanout missed setup by 4.2 ps, and a buffer of
# their own below the leaf (15 to 30 ps) cost 730 hold buffers (run
# tile-input-skew); RVT in place of LVT adds about 5 ps at SS on a leaf.
# A leaf qualifies when it drives register clock pins only, some of them
# miss the setup target, and every path that its registers launch keeps
# the launch margin. Hold left under the margin is padded below.
set leaf_swaps {}
if {$::env(ECO_LEAF_FLAVOUR)} {
    set leaf_target 2.0
    set leaf_launch 20.0
    set capture_pins {}
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $leaf_target \
                      -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
            lappend capture_pins $pin
        }
    }
    set leaves [dict create]
    foreach pin $capture_pins {
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
        if {$clock_pin eq ""} {
            continue
        }
        set leaf_net [get_nets -of_objects $clock_pin]
        set driver [get_pins -of_objects $leaf_net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        dict set leaves [get_full_name [get_cells -of_objects $driver]] [get_full_name $leaf_net]
    }
    dict for {leaf net_name} $leaves {
        set inst [$block findInst $leaf]
        set master [[$inst getMaster] getName]
        if {![regexp {^BUFx.*_ASAP7_75t_L$} $master]} {
            continue
        }
        set slower [[ord::get_db] findMaster [regsub {_L$} $master _R]]
        if {$slower eq "NULL"} {
            continue
        }
        set launch 1e9
        set registers_only 1
        foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
            if {[get_name $load] ne "CLK" || ![string match SDF* [get_property [get_cells -of_objects $load] ref_name]]} {
                set registers_only 0
                break
            }
            foreach path [find_timing_paths -from $load -path_delay max -scenes slow] {
                set launch [expr {min($launch, [get_property $path slack])}]
            }
        }
        if {!$registers_only || $launch < $leaf_launch} {
            continue
        }
        $inst swapMaster $slower
        lappend leaf_swaps "$leaf $master"
    }
    puts "eco: [dict size $leaves] leaves with capture misses, [llength $leaf_swaps] made slower"
    foreach line $leaf_swaps {
        puts "eco: slower leaf $line"
    }
    lappend summary [timing_line leaves]
}

# ---- Snapshot --------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *SPACER [$master getType]]} {
        continue
    }
    dict set before [$inst getName] [list [$master getName] {*}[$inst getLocation]]
}

# ---- Edits -----------------------------------------------------------------
# The marker report of a repair step after this route belongs to an earlier
# run of the stage
file delete $build/reports/eco_repair_drc.rpt
remove_fillers
global_route -start_incremental

# ---- Port register window on the extracted tree ----------------------------
# Sign-off holds every register on a port path within 5% of the period of
# the mean arrival at each corner. The top's clock tree stage delays each
# branch of its input port registers until the earliest is 12 ps inside
# that window at SS on its placement estimate, but on the routed top of run
# top-port-window the branch read about 17 ps earlier than that estimate,
# and 259 registers lay up to 63.0 ps ahead. Here each branch whose
# earliest register lies further ahead than the window less 4 ps, on the
# route's extraction, gets as many delay buffers at its input as that
# needs, each counted at the mean delay of the tree stage's own branch
# delays at SS. Hold misses that this makes are padded below.
set window_lines {}
set port_branches {}
foreach inst [$block getInsts] {
    if {[string match port_clock_branch_* [$inst getName]]} {
        lappend port_branches [$inst getName]
    }
}
set port_branches [lsort -dictionary $port_branches]
if {[llength $port_branches]} {
    proc clock_arrival_ps {pin corner} {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        return [sta::time_sta_ui [dict get $arrivals clk $corner]]
    }
    proc branch_sink_pins {name} {
        set block [ord::get_db_block]
        set sinks {}
        set nets [list [[[$block findInst $name] findITerm Y] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    lappend nets [[[$iterm getInst] findITerm Y] getNet]
                } else {
                    lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
        return $sinks
    }
    sta::worst_slack_cmd max
    set period [sta::time_sta_ui [[sta::find_clock clk] period]]
    set window_limit [expr {-(0.05 * $period - 4.0)}]
    set delays {}
    foreach inst [$block getInsts] {
        if {[string match port_clock_delay_* [$inst getName]]} {
            set name [$inst getName]
            lappend delays [expr {[clock_arrival_ps [get_pins $name/Y] slow] - [clock_arrival_ps [get_pins $name/A] slow]}]
        }
    }
    if {![llength $delays]} {
        error "eco: the port clock branch has no delay buffer to measure"
    }
    set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    set mean [mean_clock_arrival clk slow]
    set window_added 0
    foreach name $port_branches {
        set earliest [tcl::mathfunc::min {*}[lmap pin [branch_sink_pins $name] {clock_arrival_ps $pin slow}]]
        set offset [expr {$earliest - $mean}]
        set count [expr {$offset < $window_limit ? int(ceil(($window_limit - $offset) / $step)) : 0}]
        for {set i 0} {$i < $count} {incr i} {
            set pin [get_pins $name/A]
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $pin]] \
                -load_pins $pin -buffer_name port_clock_eco_delay
        }
        incr window_added $count
        lappend window_lines [format "eco: %-20s earliest %+6.1f ps at SS, %d delay buffers" $name $offset $count]
    }
    lappend window_lines [format "eco: port window %.1f ps at SS, %d delay buffers of %.1f ps on the branches" \
        $window_limit $window_added $step]
    foreach line $window_lines {
        puts $line
    }
}

# ---- Slew on the extracted wires ------------------------------------------
# repair_design times the nets that it does not touch on its own estimate
# (EST-0027), which left a 46-load net of the forward pick at 340 ps where
# the extraction reads it. Each net over the limit on the SPEF first gives
# its farther half of loads to a buffer set down among them.
#
# The limit is read here on the route stage's extraction, before the ECO's
# own edits and reroute, and sign-off extracts the final layout afresh. A
# level can therefore ask for a margin under the Liberty limit (percent),
# which both this split and repair_design keep. This session's limit is
# tightened to match; the SDC files keep the Liberty limit.
set slew_margin [expr {double($::env(ECO_SLEW_MARGIN))}]
if {$slew_margin > 0} {
    set slew_limit [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $slew_margin / 100.0)}]
    set_max_transition $slew_limit [current_design]
    puts [format "eco: slew limit %.1f ps, %.1f%% under %.1f ps" $slew_limit $slew_margin $::env(ECO_SLEW_LIMIT)]
}
report_check_types -max_slew -violators > $build/reports/eco_slew_before.txt
report_check_types -max_slew -max_count 200 -verbose > $build/reports/eco_slew_worst.txt
set slew_nets {}
set handle [open $build/reports/eco_slew_before.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} {
        set net [get_nets -of_objects [get_pins $name]]
        dict set slew_nets [get_full_name $net] $net
    }
}
close $handle

proc pin_point {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y]
}

set slew_buffers 0
dict for {name net} $slew_nets {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set origin [pin_point $driver]
    set ranked {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set point [pin_point $load]
        lappend ranked [list [expr {abs([lindex $point 0] - [lindex $origin 0]) + abs([lindex $point 1] - [lindex $origin 1])}] $load $point]
    }
    if {[llength $ranked] < 2} {
        continue
    }
    set far [lrange [lsort -real -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
    set x 0.0
    set y 0.0
    foreach entry $far {
        set x [expr {$x + [lindex $entry 2 0]}]
        set y [expr {$y + [lindex $entry 2 1]}]
    }
    set loads [lmap entry $far {lindex $entry 1}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $name -load_pins $loads -buffer_name eco_slew
    set buffer [[sta::sta_to_db_pin [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] \
        -filter "direction == output"]] getInst]
    $buffer setLocation [expr {int($x / [llength $far])}] [expr {int($y / [llength $far])}]
    incr slew_buffers
}
puts "eco: [dict size $slew_nets] nets over the slew limit, $slew_buffers split"

# ---- Setup on the extracted wires: wide nets split -------------------------
# A net with many loads that the router spread along a row reads far worse
# extracted than on the global route's estimate. On the top of run
# top-ir-spine-edges a BUFx5 fed 49 of the drain's entry multiplexers
# behind dc_store_ready, and its farthest loads switched 136 ps after its
# output; no threshold swap was left on that path. Where the level sets a
# fanout, each net of at least that many loads on a path under the setup
# target has its loads cut along the net's longer side into groups of at
# most half that fanout, each group behind a buffer of its own at its centre.
set split_nets 0
set split_buffers 0
if {$::env(ECO_SETUP_SPLIT_FANOUT) > 0} {
    set split_fanout $::env(ECO_SETUP_SPLIT_FANOUT)
    set group_limit [expr {max(2, $split_fanout / 2)}]
    set wide {}
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $::env(ECO_SETUP_SPLIT_SLACK) \
                      -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net] || [get_property $pin is_clock]} {
                continue
            }
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $loads] >= $split_fanout} {
                dict set wide [get_full_name $net] $net
            }
        }
    }
    dict for {name net} $wide {
        set points {}
        set xs {}
        set ys {}
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            lassign [pin_point $load] x y
            lappend points [list $load $x $y]
            lappend xs $x
            lappend ys $y
        }
        set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$span_x >= $span_y ? 1 : 2}]
        set points [lsort -real -index $axis $points]
        set groups [expr {int(ceil([llength $points] / double($group_limit)))}]
        set size [expr {int(ceil([llength $points] / double($groups)))}]
        for {set first 0} {$first < [llength $points]} {incr first $size} {
            set group [lrange $points $first [expr {$first + $size - 1}]]
            set x 0.0
            set y 0.0
            foreach entry $group {
                set x [expr {$x + [lindex $entry 1]}]
                set y [expr {$y + [lindex $entry 2]}]
            }
            set loads [lmap entry $group {lindex $entry 0}]
            insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $name -load_pins $loads -buffer_name eco_split
            set buffer [[sta::sta_to_db_pin [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] \
                -filter "direction == output"]] getInst]
            $buffer setLocation [expr {int($x / [llength $group])}] [expr {int($y / [llength $group])}]
            incr split_buffers
        }
        incr split_nets
        puts "eco: $name split, [llength $points] loads in $groups groups"
    }
    puts "eco: $split_nets nets of at least $split_fanout loads under [format %.1f $::env(ECO_SETUP_SPLIT_SLACK)] ps of setup split, $split_buffers buffers"
}

# Electrical limits
repair_design

# Hold: register pins under the margin at either corner, worst first. A pin
# gets as many buffers as its miss needs at the fast corner's step, while
# its setup slack keeps four times the added delay.
#
# A path from an input port takes a margin of its own at each corner. The
# port budgets count from the register nearest the mean clock arrival of
# the level's registers. With the tiles as timing views, that mean leaves
# out the tiles' own registers; timed flat, it takes them in, and where the
# tiles lead, the input edge moves earlier. Where the level has tiles, the
# input margin is the level margin, plus the distance by which the flat
# mean lies ahead of this session's reference register (from the tiles'
# clock lead on these wires and their register count), plus an allowance
# for what that estimate leaves out: the view's clock tree delay is the
# midpoint of the tile's earliest and latest register, not their mean, and
# flat timing takes the register nearest the mean, not the mean. On the top
# of run top-ir-closure's first attempt, the tiles led by 7.0 ps at FF
# (a flat mean about 6.4 ps ahead), and flat timing read an input path
# 12.1 ps under the views' figure: the allowance is 6 ps.
set input_margin [dict create fast $margin slow $margin]
set input_line [format "%-22s" input_hold_margin]
if {[llength [get_pins -quiet u_tile*/clk]]} {
    source flow/scripts/tile_clock.tcl
    set shift [flat_mean_shift]
    set allowance [expr {double($::env(ECO_INPUT_HOLD_ALLOWANCE))}]
    foreach corner {fast slow} {
        set ahead [expr {[dict get $reference_offset $corner] - [dict get $shift $corner]}]
        dict set input_margin $corner [expr {$margin + max(0.0, $ahead) + $allowance}]
        append input_line [format "  %s %.1f ps (flat mean %+.1f ps, reference %+.1f ps)" $corner \
            [dict get $input_margin $corner] [dict get $shift $corner] [dict get $reference_offset $corner]]
    }
} else {
    append input_line [format "  fast %.1f ps  slow %.1f ps (no tiles)" $margin $margin]
}
puts $input_line
# Hold misses of one round: {pin {slack startpoint}}, the slack counted
# against the level margin that needs as many buffers as the miss. Each
# endpoint's worst path is read, and apart from it the worst path from an
# input port, whose margin is larger: a register path that keeps the level
# margin would otherwise hide an input path under its own.
proc hold_misses {margin input_margin} {
    set misses {}
    set inputs [all_inputs -no_clocks]
    foreach scene {fast slow} {
        set scene_margin [expr {max($margin, [dict get $input_margin $scene])}]
        # A query frees the paths of the one before it, so each query's
        # paths are read before the next
        foreach from {all inputs} {
            set options [list -path_delay min -scenes $scene -group_path_count 10000 \
                             -endpoint_path_count 1 -unique_paths_to_endpoint]
            if {$from eq "all"} {
                lappend options -slack_max $scene_margin
            } else {
                lappend options -from $inputs -slack_max [dict get $input_margin $scene]
            }
            foreach path [find_timing_paths {*}$options] {
                set pin [get_property $path endpoint]
                if {[get_property $pin is_port]} {
                    continue
                }
                set start [get_property $path startpoint]
                set required $margin
                if {[get_property $start is_port]} {
                    set required [dict get $input_margin $scene]
                }
                set slack [get_property $path slack]
                if {$slack >= $required} {
                    continue
                }
                set slack [expr {$slack - ($required - $margin)}]
                set name [get_full_name $pin]
                if {![dict exists $misses $name] || [lindex [dict get $misses $name] 0] > $slack} {
                    dict set misses $name [list $slack [get_full_name $start]]
                }
            }
        }
    }
    return $misses
}

# A register pin whose own setup is too short for that takes its buffers
# further up its worst hold path instead, at the first cell input from the
# start that keeps the setup: the top's flush inputs reach the queue tail
# registers on a short branch of their own, while the tail pins' setup
# comes from other paths (flat timing read them 3.6 ps under 0 at FF).
set step 8.0
set added 0
set skipped {}
set moved_up 0

# Input pins of a pin's worst hold path from a startpoint, from the start.
# The report lists the launch clock's pins ahead of the startpoint, such as
# a tile's clock pin ahead of its output: on the top of run top-eco-early
# two misses out of the tiles were padded at u_tile1/clk and u_tile6/clk,
# which delays a whole tile. Only the pins after the startpoint count.
proc hold_path_pins {pin start} {
    set from [get_pins -quiet $start]
    if {![llength $from]} {
        set from [get_ports $start]
    }
    sta::redirect_string_begin
    report_checks -path_delay min -from $from -to $pin -fields {input_pins} -format full -digits 3
    set text [sta::redirect_string_end]
    set names {}
    set after [expr {![string match */* $start]}]
    foreach {match name} [regexp -all -inline -line {^\s+\S+\s+\S+\s+[\^v] (\S+/\S+) \(\S+\)$} $text] {
        if {$after} {
            lappend names $name
        } elseif {[string map {\\ ""} $name] eq [string map {\\ ""} $start]} {
            set after 1
        }
    }
    if {!$after} {
        error "eco: the hold path report to $pin does not name its startpoint $start"
    }
    return $names
}

# A net kept as built (the scan_en tree below its port buffer) takes no
# buffer. A miss behind one is padded at the first pin of its path whose
# net may change, the port buffer's input, once for every pin behind it, by
# the largest count among them: the tree's wires then stay as built and
# every SE pin is delayed alike (specification, top clock tree).
proc kept_net {pin} {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    return [expr {$net ne "NULL" && [$net isDoNotTouch]}]
}

# The repair runs in rounds. A miss padded up its path delays only the
# branch of the path that was read: on the top of run top-port-window the
# queue tail registers were padded on the flush index inputs, while their
# path from the flush valid input stayed 14.5 ps under its margin, and
# flat timing missed hold there by 5.5 ps. Each round times the design
# again and pads what is still under its margin, until a round adds
# nothing. There three rounds left 5 pins under their margin, each of them
# met by a new startpoint in every round (the dispatch and flush inputs
# that converge on the queue tails and the allocation bank), so the rounds
# stop at eight.
set rounds 8
set first_misses -1
set input_pins 0
for {set round 1} {$round <= $rounds} {incr round} {
    set failing [hold_misses $margin $input_margin]
    set round_inputs 0
    set rounds_run $round
    if {$first_misses < 0} {
        set first_misses [dict size $failing]
    }
    set skipped {}
    set upstream {}
    set round_added 0
    dict for {name miss} $failing {
        lassign $miss slack start
        if {[llength [get_ports -quiet $start]]} {
            incr round_inputs
        }
        set count [expr {int(ceil(($margin - $slack) / $step))}]
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        set target $pin
        if {[kept_net $pin]} {
            set target ""
            foreach candidate [hold_path_pins $pin $start] {
                set candidate_pin [get_pins -quiet $candidate]
                if {[llength $candidate_pin] && [get_property $candidate_pin direction] eq "input"
                    && ![kept_net $candidate_pin]} {
                    set target $candidate_pin
                    break
                }
            }
            if {$target eq ""} {
                error "eco: hold of $name misses by [format %.1f $slack] ps behind a kept net, with no pin ahead of it to pad"
            }
            set key [get_full_name $target]
            if {![dict exists $upstream $key] || [dict get $upstream $key] < $count} {
                dict set upstream $key $count
            }
            puts "eco: hold of $name behind a kept net, to be padded at $key"
            continue
        }
        if {$setup < 4 * $count * $step} {
            set target ""
            foreach candidate [hold_path_pins $pin $start] {
                set candidate_pin [get_pins -quiet $candidate]
                if {![llength $candidate_pin] || $candidate eq $name
                    || [get_property $candidate_pin direction] ne "input"} {
                    continue
                }
                set candidate_setup [get_property $candidate_pin slack_max]
                if {$candidate_setup ne "INF" && $candidate_setup >= 4 * $count * $step} {
                    set target $candidate_pin
                    break
                }
            }
            if {$target eq ""} {
                lappend skipped "$name hold [format %.1f $slack] ps setup [format %.1f $setup] ps"
                continue
            }
            puts "eco: hold of $name from $start padded at [get_full_name $target]"
            incr moved_up
        }
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $hold_cell -net [get_full_name [get_nets -of_objects $target]] \
                -load_pins $target -buffer_name eco_hold
            incr round_added
        }
    }
    dict for {key count} $upstream {
        set target [get_pins $key]
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $hold_cell -net [get_full_name [get_nets -of_objects $target]] \
                -load_pins $target -buffer_name eco_hold
            incr round_added
        }
        puts "eco: $count buffers at $key, ahead of a kept net"
    }
    if {$round == 1} {
        set input_pins $round_inputs
    }
    incr added $round_added
    puts "eco: round $round, [dict size $failing] hold pins under their margin ($round_inputs from input ports), $round_added buffers added, [llength $skipped] left for setup"
    if {$round_added == 0} {
        break
    }
}
set last_misses [dict size $failing]
if {$round_added > 0} {
    # The last round added buffers that no later round has timed
    set last_misses [dict size [hold_misses $margin $input_margin]]
}
puts "eco: $first_misses hold pins under $margin ps ($input_pins on paths from input ports), $added buffers added in $rounds_run rounds ($moved_up pins padded up their path), $last_misses left under their margin, [llength $skipped] left for setup"
foreach line $skipped {
    puts "eco: left $line"
}

# ---- Legalization of the new and resized cells only ------------------------
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *SPACER [[$inst getMaster] getType]]} {
        continue
    }
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, resized or moved cells lose their wires
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
        lappend changed $inst
        incr moved
    }
}
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
# Nets that the route stage left in its marker report are routed again
# too, on their kept guides: the top's route ended with two shorts between
# spine nets and a tile's blockage at its M6 pins, which 64 passes of the
# router had not cleared.
set marker_nets 0
if {[file exists $build/reports/route_drc.rpt]} {
    set handle [open $build/reports/route_drc.rpt]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
        # The report escapes the brackets of a bus bit, as the database
        # may or may not
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set name [string map {\\ ""} $name]
            set net [$block findNet $name]
        }
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {![dict exists $nets $name]} {
            dict set nets $name $net
            incr marker_nets
        }
    }
    close $handle
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $changed] new, resized or moved cells ($moved moved), $marker_nets nets of route markers, [dict size $nets] nets to route again"

# Fill goes back ahead of the route, as in the routing stages
set fill_cells {}
foreach flavour {L SL R} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
require_supplies

# The nets routed again keep the layer choice by resistance of the global
# route stage. Without it the top's rerouted long nets fell to the lower
# layers and read 4.7 ps worse setup after an ECO.
set critical_args {}
if {$::env(GROUTE_CRITICAL_NETS) > 0} {
    set critical_args [list -critical_nets_percentage $::env(GROUTE_CRITICAL_NETS) -resistance_aware]
}
global_route -end_incremental {*}$critical_args

# ---- Detailed route --------------------------------------------------------
# The router can stop on a pin without an access point (DRT-1231) on nets
# that were not touched. All signal wires then go and the tile is routed
# again from the kept guides.
set reroutes 0
if {[catch {detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    puts "eco: detailed route stopped ($message), every signal wire is routed again"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    incr reroutes
    detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
}
set antenna_violations [check_antennas -report_file $build/reports/eco_antennas.txt]
if {$antenna_violations} {
    error "$antenna_violations antenna violations after the ECO route"
}
if {![design_is_routed]} {
    error "the design has unrouted nets after the ECO"
}

# ---- Reports ---------------------------------------------------------------
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[regexp {(^|/)(hold|eco_hold)\d} [$inst getName]]} {
        incr hold_buffers
    }
}
set report [open $build/reports/eco_summary.txt w]
puts $report [join $summary \n]
puts $report $reference_line
puts $report $input_line
puts $report [format "%-22s %d (%d split)" slew_nets [dict size $slew_nets] $slew_buffers]
puts $report [format "%-22s %d (%d buffers)" setup_split_nets $split_nets $split_buffers]
puts $report [format "%-22s %d" slower_leaves [llength $leaf_swaps]]
puts $report [format "%-22s %d under %.0f ps" hold_pins $first_misses $margin]
puts $report [format "%-22s %d in %d rounds, %d left under their margin" hold_rounds $added $rounds_run $last_misses]
puts $report [format "%-22s %d" eco_hold_buffers $added]
puts $report [format "%-22s %d" padded_up_path $moved_up]
puts $report [format "%-22s %d" left_for_setup [llength $skipped]]
puts $report [format "%-22s %d" changed_cells [llength $changed]]
puts $report [format "%-22s %d" marker_nets $marker_nets]
puts $report [format "%-22s %d" rerouted_nets [dict size $nets]]
puts $report [format "%-22s %d" full_reroutes $reroutes]
puts $report [format "%-22s %d" hold_buffers_total $hold_buffers]
foreach line $window_lines {
    puts $report $line
}
close $report
puts [exec cat $build/reports/eco_summary.txt]

write_db $build/7_3_eco.odb
