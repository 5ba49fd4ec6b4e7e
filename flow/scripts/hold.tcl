# ---------------------------------------------------------------------------
# hold.tcl  Hold repair at both corners for the back-end stages
# ---------------------------------------------------------------------------
# repair_timing buffers the net that drives a failing pin, for all its
# loads. Where that net also carries a path with little setup slack, as
# bank_enable_in does into the bank gate's enable logic, it gives up
# (RSZ-0064). Such a pin gets a buffer of its own first, if its own setup
# slack allows, and repair then runs again.
proc repair_hold {margin parasitics} {
    repair_timing -hold -hold_margin $margin
    set failing {}
    foreach scene {fast slow} {
        foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                          -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $path endpoint]
            if {![get_property $pin is_port]} {
                dict set failing [get_full_name $pin] 1
            }
        }
    }

    # Paths are collected first: an edit makes the timer's path ends stale
    set isolated 0
    foreach name [dict keys $failing] {
        set pin [get_pins $name]
        if {[get_property $pin slack_max] < 4 * $margin} {
            continue
        }
        set net [get_nets -of_objects $pin]
        if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
            continue
        }
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] < 2} {
            continue
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_full_name $net] -load_pins $pin \
            -buffer_name hold_isolate
        incr isolated
    }
    puts "repair_hold: $isolated pins given a buffer of their own"
    if {$isolated} {
        estimate_parasitics -$parasitics
        repair_timing -hold -hold_margin $margin
    }
}
