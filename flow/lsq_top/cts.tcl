# ---------------------------------------------------------------------------
# cts.tcl  Top clock trees with the tiles' insertion delay
# ---------------------------------------------------------------------------
source flow/scripts/open.tcl
read_libraries {slow fast}
open_design $build/5_place.odb

# ---- Constraints for repair ------------------------------------------------
# As in placement, scan_en is left free so that the shift paths get hold
# repair, and its setup counts only in shift mode.
proc constrain_for_repair {} {
    read_constraints func
    set_wire_rc -clock -layer M5
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}
constrain_for_repair

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# ---- Clock trees -----------------------------------------------------------
# The tiles' clock pins are sinks whose Liberty view carries the tile's own
# tree as its clock tree path, and the builder counts that delay in, so that
# the tile registers and the spine's registers are clocked together. Leaves
# of 24 registers within 30 um left two BUFx8 leaves with 20 and 23 fF of
# load and up to 76 ps of slew at TT, so the top's leaves are smaller.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
    -repair_clock_nets
set_propagated_clock [all_clocks]
set displacement {60 30}
estimate_parasitics -placement
detailed_placement -max_displacement $displacement

# ---- Tile clock drivers ----------------------------------------------------
# The macro tree reached each tile's clock pin (10.7 fF) over a long leaf
# with 170 ps of slew, which the views' clock-to-output arcs, written for
# a sharp edge, leave out (22.5 ps on fwd_hit[1]). Each pin gets a driver of
# its own beside it.
set dbu [$block getDbUnitsPerMicron]
foreach pin [get_pins u_tile*/clk] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set tile [get_name [get_cells -of_objects $pin]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${tile}_clock_driver -net_name ${tile}_clock
}
detailed_placement -max_displacement $displacement
estimate_parasitics -placement

# ---- Port budgets against the tree -----------------------------------------
set ::clock_tree_built 1
constrain_for_repair
set_propagated_clock [all_clocks]

# ---- Tile clock offset -----------------------------------------------------
# A tile's registers are clocked at its pin's arrival plus the view's clock
# tree delay, the mean of its min and max clock tree paths. The offset from
# the spine registers' mean arrival is reported for each tile and corner.
source flow/scripts/tile_clock.tcl

proc tile_offsets {file} {
    set tree [tile_tree_delay]
    set means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
    set report [open $file w]
    set lines {}
    foreach pin [get_pins u_tile*/clk] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        set line [format "%-14s" [get_full_name $pin]]
        foreach corner {slow fast} {
            set arrival [sta::time_sta_ui [dict get $arrivals clk $corner]]
            set offset [expr {$arrival + [dict get $tree $corner] - [dict get $means $corner]}]
            append line [format "  %s pin %6.1f ps, registers %+6.1f ps" $corner $arrival $offset]
        }
        lappend lines $line
    }
    puts $report [join [lsort $lines] \n]
    close $report
}
estimate_parasitics -placement
tile_offsets $build/reports/cts_tile_offsets_tree.txt

proc tile_offset_slow {} {
    set tree [dict get [tile_tree_delay] slow]
    set mean [mean_clock_arrival clk slow]
    set offsets {}
    foreach pin [get_pins u_tile*/clk] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict set offsets [get_full_name $pin] [expr {[sta::time_sta_ui [dict get $arrivals clk slow]] + $tree - $mean}]
    }
    return $offsets
}

# ---- Tile balance ----------------------------------------------------------
# The builder's macro tree reaches the tiles of the middle rows about 40 ps
# before those of the end rows. A buffer is put in front of each tile pin
# that lags the latest tile by more than the step, until none does, so
# that the boundary paths of every tile see the same skew.
set step 12.0
for {set round 0} {$round < 4} {incr round} {
    set offsets [tile_offset_slow]
    set latest [tcl::mathfunc::max {*}[dict values $offsets]]
    set early {}
    dict for {name offset} $offsets {
        if {$offset < $latest - $step} {
            lappend early $name
        }
    }
    if {![llength $early]} {
        break
    }
    foreach name $early {
        set pin [get_pins $name]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $pin]] \
            -load_pins $pin -buffer_name tile_clock_delay
    }
    detailed_placement -max_displacement $displacement
    estimate_parasitics -placement
}
tile_offsets $build/reports/cts_tile_offsets_balanced.txt

# ---- Register tree delay ---------------------------------------------------
# The tiles' registers lead the spine's by 10 ps or more at SS, as in the
# tree of the first routed top, where the forward results leave the tiles.
# The spine's register tree gets buffers at its root until they do.
proc mean_tile_offset {} {
    set offsets [dict values [tile_offset_slow]]
    set sum 0.0
    foreach offset $offsets {
        set sum [expr {$sum + $offset}]
    }
    return [expr {$sum / [llength $offsets]}]
}
set tile_lead -10.0
set register_delays 0
estimate_parasitics -placement
while {[mean_tile_offset] > $tile_lead && $register_delays < 6} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net clk_regs -buffer_name register_tree_delay
    detailed_placement -max_displacement $displacement
    estimate_parasitics -placement
    incr register_delays
}
puts [format "register tree: %d delay buffers, tiles' mean offset %+.1f ps at SS" $register_delays [mean_tile_offset]]
# ---- Port register branch ---------------------------------------------------
# The budgets count from the reference register's early clock, and a port
# register captures on its late one, with no common path credited between
# them. At the tree's insertion (about 375 ps at FF) the 5% derates alone
# cost 37 ps, so an input register clocked at the mean needed about seven
# hold buffers on every bit (3,718 of 3,889 after repair, run
# top-port-clock). Registers with less than 10 ps of hold from an input
# port before repair, whose setup at SS has room for their advance there
# and 20 ps more, therefore move to a branch of their own: a root buffer on
# the register tree's delay chain 80 ps ahead of its first tree buffer,
# a branch buffer for each 110 um square and a leaf for at most 16 of them
# in each 20 um square.
#
# Sign-off holds every register on a port path within 5% of the period of
# the mean arrival at each corner (58.8 ps), and the branch's advance at SS
# is about twice its advance at FF. A branch 50 ps ahead at FF put its
# earliest register 123.9 ps ahead at SS on the routed top (run
# top-port-window). Each branch is therefore delayed until its earliest
# register sits no more than the window less 12 ps ahead of the mean at
# SS; the 12 ps cover the difference between this stage's placement
# estimate and the routed extraction. The window is derived in the
# specification (top clock tree).
set period [sta::time_sta_ui [[sta::find_clock clk] period]]
set port_window [expr {0.05 * $period}]
set port_target [expr {-($port_window - 12.0)}]
set port_tap_advance 80.0

proc port_inputs {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(scan_en|test_mode|scan_in|ring_)} [get_name $port]]} {
            lappend inputs $port
        }
    }
    return $inputs
}

proc pin_arrival {pin corner} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean_offset {pins corner} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_arrival [get_pins $pin] $corner]}]
    }
    return [expr {$sum / [llength $pins] - [mean_clock_arrival clk $corner]}]
}

# The earliest register of a set, against the mean
proc earliest_offset {pins corner} {
    sta::worst_slack_cmd max
    set earliest {}
    foreach pin $pins {
        set arrival [pin_arrival [get_pins $pin] $corner]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    return [expr {$earliest - [mean_clock_arrival clk $corner]}]
}

# Loads of a net in squares of the pitch, in groups of at most the limit,
# each behind a buffer at its centre
proc clock_groups {net_name pitch cell prefix group_limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    set net [$block findNet $net_name]
    set step [expr {$pitch * $dbu}]
    set squares {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            dict lappend squares "[expr {int($x / $step)}] [expr {int($y / $step)}]" [list $iterm $x $y]
        }
    }
    set buffers {}
    dict for {key members} $squares {
        set members [lsort -real -index 1 $members]
        set groups [expr {int(ceil([llength $members] / double($group_limit)))}]
        set size [expr {int(ceil(double([llength $members]) / $groups))}]
        for {set first 0} {$first < [llength $members]} {incr first $size} {
            set group [lrange $members $first [expr {$first + $size - 1}]]
            set name ${prefix}_[llength $buffers]
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            set x 0.0
            set y 0.0
            foreach member $group {
                lassign $member iterm pin_x pin_y
                $iterm disconnect
                $iterm connect $output
                set x [expr {$x + $pin_x}]
                set y [expr {$y + $pin_y}]
            }
            $buffer setLocation [expr {int($x / [llength $group])}] [expr {int($y / [llength $group])}]
            $buffer setPlacementStatus PLACED
            lappend buffers $name
        }
    }
    return $buffers
}

# Repeaters on the loads of a net that lie further than the limit from its
# driver, one for each step along the path, first along y and then along x
proc repeat_long_loads {net_name limit step cell prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x0 y0
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set added 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x1 y1
        set dx [expr {($x1 - $x0) / double($dbu)}]
        set dy [expr {($y1 - $y0) / double($dbu)}]
        set length [expr {abs($dx) + abs($dy)}]
        if {$length <= $limit} {
            continue
        }
        set count [expr {int(ceil($length / $step)) - 1}]
        set input $net
        for {set i 1} {$i <= $count} {incr i} {
            set along [expr {$length * $i / ($count + 1)}]
            if {$along <= abs($dy)} {
                set x $x0
                set y [expr {$y0 + ($dy < 0 ? -1 : 1) * $along * $dbu}]
            } else {
                set x [expr {$x0 + ($dx < 0 ? -1 : 1) * ($along - abs($dy)) * $dbu}]
                set y $y1
            }
            set name ${prefix}_[incr ::port_repeaters]
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $output
            $buffer setLocation [expr {int($x)}] [expr {int($y)}]
            $buffer setPlacementStatus PLACED
            set input $output
        }
        $iterm disconnect
        $iterm connect $input
        incr added $count
    }
    return $added
}

# Register clock pins below a buffer of the branch
proc branch_sinks {name} {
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
                lappend sinks [get_full_name [iterm_pin $iterm]]
            }
        }
    }
    return $sinks
}

# Port registers, with their setup room
estimate_parasitics -placement
sta::worst_slack_cmd max
set mean_fast [mean_clock_arrival clk fast]
set port_pins {}
foreach path [find_timing_paths -path_delay min -from [port_inputs] -scenes fast -slack_max 10 \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
        continue
    }
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock_pin ne ""} {
        dict set port_pins [get_full_name $clock_pin] [sta::sta_to_db_pin $clock_pin]
    }
}
set data_pins [lmap name [dict keys $port_pins] {get_pins [file dirname $name]/D}]
set setup {}
foreach path [find_timing_paths -path_delay max -scenes slow -to $data_pins -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set setup [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set mean_slow [mean_clock_arrival clk slow]
set branch_pins {}
dict for {name iterm} $port_pins {
    set offset [expr {[pin_arrival [get_pins $name] slow] - $mean_slow}]
    set need [expr {$offset - $port_target + 20.0}]
    set data [file dirname $name]/D
    if {[dict exists $setup $data] && [dict get $setup $data] >= $need} {
        dict set branch_pins $name $iterm
    }
}

# Root on the delay chain
set tree_root [$block findInst clkbuf_0_clk_regs]
set tap_start [pin_arrival [iterm_pin [$tree_root findITerm A]] fast]
set tap [[$tree_root findITerm A] getNet]
set tap_ahead 0.0
while {$tap_ahead < $port_tap_advance} {
    set driver ""
    foreach iterm [$tap getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "the register tree's delay chain ends [format %.1f $tap_ahead] ps ahead of its first tree buffer"
    }
    set tap [[$driver findITerm A] getNet]
    set tap_ahead [expr {$tap_start - [pin_arrival [iterm_pin [$driver findITerm A]] fast]}]
}
lassign [$tree_root getLocation] x y
set port_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] port_clock_root]
set port_net [odb::dbNet_create $block port_clock]
$port_net setSigType CLOCK
[$port_root findITerm A] connect $tap
[$port_root findITerm Y] connect $port_net
$port_root setLocation $x [expr {$y + 1080}]
$port_root setPlacementStatus PLACED
dict for {name iterm} $branch_pins {
    $iterm disconnect
    $iterm connect $port_net
}
set port_leaves [clock_groups port_clock 20 BUFx6f_ASAP7_75t_L port_clock_leaf 16]
set port_branches [clock_groups port_clock 110 BUFx12f_ASAP7_75t_L port_clock_branch 8]
set port_trunks [clock_groups port_clock 220 BUFx12f_ASAP7_75t_L port_clock_trunk 8]
# The branch's wires reach 100 um and more from the middle of the die to the
# pin bands, and their delay, which is the same at every corner, left the
# branch 8.6 ps behind the main tree at FF for the same cell delay (run
# top-port-window). Sign-off's window binds at SS, where cell delays are
# about 1.9 times those at FF, so the advance that the window allows at FF
# is largest when it comes from wires that are shorter than the main
# tree's. Every load further than 60 um from its driver on the root, trunk
# and branch nets gets a repeater for each 45 um.
set ::port_repeaters 0
set repeated 0
foreach net_name [concat port_clock [lmap name [concat $port_trunks $port_branches] {string cat $name _net}]] {
    incr repeated [repeat_long_loads $net_name 60.0 45.0 BUFx12f_ASAP7_75t_L port_clock_repeater]
}
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
puts [format "port branch: %d of %d port registers, tap %s %.1f ps ahead, %d leaves, %d branches, %d trunks" \
    [dict size $branch_pins] [dict size $port_pins] [$tap getName] $tap_ahead [llength $port_leaves] \
    [llength $port_branches] [llength $port_trunks]]

# Branch delays
set port_delays 0
for {set round 0} {$round < 20} {incr round} {
    set added 0
    foreach name $port_branches {
        if {[earliest_offset [branch_sinks $name] slow] < $port_target} {
            set iterm [[$block findInst $name] findITerm A]
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] port_clock_delay_$port_delays]
            set output [odb::dbNet_create $block port_clock_delay_${port_delays}_net]
            $output setSigType CLOCK
            set input [$iterm getNet]
            $iterm disconnect
            [$delay findITerm A] connect $input
            [$delay findITerm Y] connect $output
            $iterm connect $output
            lassign [[$iterm getInst] getLocation] x y
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            incr port_delays
            incr added
        }
    }
    if {!$added} {
        break
    }
    detailed_placement -max_displacement $displacement
    estimate_parasitics -placement
}
# The branch moves the mean, so the tiles' lead is restored by delays above
# the branch's root, which keep the branch's own offset
set root_delays 0
while {[mean_tile_offset] > $tile_lead && $root_delays < 6} {
    estimate_parasitics -placement
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$tap getName] -buffer_name register_root_delay
    detailed_placement -max_displacement $displacement
    estimate_parasitics -placement
    incr root_delays
}

set report [open $build/reports/cts_port_branch.txt w]
puts $report [format "%-22s %d of %d" port_registers [dict size $branch_pins] [dict size $port_pins]]
puts $report [format "%-22s %s, %.1f ps ahead of %s at FF" tap [$tap getName] $tap_ahead [$tree_root getName]]
puts $report [format "%-22s %d leaves, %d branches, %d trunks, %d repeaters, %d delay buffers" buffers \
    [llength $port_leaves] [llength $port_branches] [llength $port_trunks] $repeated $port_delays]
foreach name $port_branches {
    set sinks [branch_sinks $name]
    puts $report [format "%-22s %3d registers  fast %+6.1f ps  slow %+6.1f ps  earliest fast %+6.1f ps  slow %+6.1f ps" \
        $name [llength $sinks] [mean_offset $sinks fast] [mean_offset $sinks slow] \
        [earliest_offset $sinks fast] [earliest_offset $sinks slow]]
}
set all_pins [dict keys $branch_pins]
puts $report [format "%-22s fast %+6.1f ps  slow %+6.1f ps  earliest fast %+6.1f ps  slow %+6.1f ps" all \
    [mean_offset $all_pins fast] [mean_offset $all_pins slow] [earliest_offset $all_pins fast] \
    [earliest_offset $all_pins slow]]
puts $report [format "%-22s %.1f ps (5%% of %.1f ps), earliest register at least %.1f ps at SS" window \
    $port_window $period $port_target]
puts $report [format "%-22s %d delay buffers below the branch root, %d above it; tiles' mean offset %+.1f ps at SS" \
    register_tree $register_delays $root_delays [mean_tile_offset]]
set spread {}
foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set offsets {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} {
            continue
        }
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $arrivals clk $corner]} {
            lappend offsets [expr {[sta::time_sta_ui [dict get $arrivals clk $corner]] - $mean}]
        }
    }
    lappend spread $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]
}
puts $report [format "%-22s slow %+6.1f to %+6.1f ps  fast %+6.1f to %+6.1f ps" registers {*}[lrange $spread 1 2] \
    {*}[lrange $spread 4 5]]
close $report
puts [exec cat $build/reports/cts_port_branch.txt]

# The budgets' reference is picked again on the final tree
constrain_for_repair
set_propagated_clock [all_clocks]

# ---- Repair ----------------------------------------------------------------
source flow/scripts/hold.tcl
set hold_margin 10
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_hold $hold_margin placement
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
repair_hold $hold_margin placement
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose
global_connect
require_supplies

# ---- Reports ---------------------------------------------------------------
estimate_parasitics -placement
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $build/reports/cts_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -digits 1 > $build/reports/cts_hold_$corner.txt
    report_checks -path_delay max -scenes $corner -through [get_pins u_tile*/*] -group_path_count 5 \
        -format full_clock_expanded -digits 1 > $build/reports/cts_boundary_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -through [get_pins u_tile*/*] -group_path_count 5 \
        -format full_clock_expanded -digits 1 > $build/reports/cts_boundary_hold_$corner.txt
}
report_clock_skew -digits 1 > $build/reports/cts_skew.txt
tile_offsets $build/reports/cts_tile_offsets.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_drv.txt

set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}

set report [open $build/reports/cts_summary.txt w]
puts $report [format "%-22s %s" design $design]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-22s %.1f ps" setup_wns_$corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    puts $report [format "%-22s %.1f ps" setup_tns_$corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    puts $report [format "%-22s %.1f ps" hold_wns_$corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    puts $report [format "%-22s %.1f ps" clk_mean_$corner [mean_clock_arrival clk $corner]]
}
puts $report [format "%-22s %d" hold_buffers $hold_buffers]
close $report
puts [exec cat $build/reports/cts_summary.txt]

write_db $build/6_cts.odb
