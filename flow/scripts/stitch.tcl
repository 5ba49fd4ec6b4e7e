# ---------------------------------------------------------------------------
# stitch.tcl  Scan chains stitched by placed location
# ---------------------------------------------------------------------------
# Sourced after global placement. The flops of each clock are ordered along
# a serpentine through horizontal bands, and the order is cut into that
# clock's chains.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {2.7 * $dbu}]

# ---- Clock domains ---------------------------------------------------------
# A flop's domain is the clock port that its CLK pin traces back to through
# buffers, inverters and clock gates.
proc clock_root {net} {
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# ---- Scan flops ------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set band [expr {$y / int($band_height)}]
        set key [expr {$band % 2 ? -$x : $x}]
        set clock [clock_root [[$inst findITerm CLK] getNet]]
        dict lappend flops $clock [list $band $key [$inst getName] $inst]
    }
}

# ---- Scan ports ------------------------------------------------------------
proc scan_port {block base bit} {
    set bterm [$block findBTerm "$base\[$bit\]"]
    if {$bterm eq "NULL" && $bit == 0} {
        set bterm [$block findBTerm $base]
    }
    if {$bterm eq "NULL"} {
        error "no port $base\[$bit\]"
    }
    return $bterm
}

# Chains of one clock are cut from its serpentine in the order of their
# scan_in pins along the edge.
set chains {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] bit clock
    set scan_in [scan_port $block scan_in $bit]
    set box [[lindex [$scan_in getBPins] 0] getBBox]
    dict lappend chains $clock [list $bit [expr {[$box yMin] + [$box xMin]}]]
}
if {[lsort [dict keys $chains]] ne [lsort [dict keys $flops]]} {
    error "scan flops on clocks [dict keys $flops], chains on [dict keys $chains]"
}

# ---- Stitching -------------------------------------------------------------
# The RTL ties each scan output low. Its tie cell and buffers are removed
# once the port is taken by the chain.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
            return
        }
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# SDFH has only QN, so each link inverts the shifted data.
proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-8s %-10s %-14s %-14s %8s" chain clock scan_in scan_out flops]
dict for {clock members} $flops {
    set members [lsort -integer -index 1 $members]
    set members [lsort -integer -index 0 $members]
    set order [lmap entry [lsort -integer -index 1 [dict get $chains $clock]] {lindex $entry 0}]
    set total [llength $members]
    set count [llength $order]
    for {set k 0} {$k < $count} {incr k} {
        set bit [lindex $order $k]
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        set scan_in [scan_port $block scan_in $bit]
        set scan_out [scan_port $block scan_out $bit]

        set previous [$scan_in getNet]
        for {set i $first} {$i <= $last} {incr i} {
            set inst [lindex $members $i 3]
            set pin [$inst findITerm SI]
            if {[$pin getNet] ne "NULL"} {
                $pin disconnect
            }
            $pin connect $previous
            set previous [output_net $block $inst]
        }

        set tied [$scan_out getNet]
        $scan_out disconnect
        remove_dead_drivers $tied
        $scan_out connect $previous
        puts $report [format "%-8d %-10s %-14s %-14s %8d" $bit $clock [$scan_in getName] [$scan_out getName] [expr {$last - $first + 1}]]
    }
}
close $report
puts [exec cat $build/reports/scan_chains.txt]

