# ---------------------------------------------------------------------------
# scan.tcl  Scan flip-flop swap
# ---------------------------------------------------------------------------
source flow/scripts/open.tcl
open_design $build/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# ---- Scan enable -----------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]

# ---- Swap ------------------------------------------------------------------
# The kit's scan flop SDFH has the pins of DFFHQN plus SE and SI, so each
# flop is rebuilt under its own name with its D, CLK and QN nets. The stock
# scan_replace does not handle this kit. No scan flop has an asynchronous
# reset, so any such flop is left alone and reported. The first stages of
# synchronizers stay out of the chains, so that each feeds only its second
# stage.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern [$inst getName]]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept "[$inst getName] ($cell, synchronizer first stage)"
        continue
    }
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $cell -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL)} $cell]} {
            lappend kept "[$inst getName] ($cell)"
        }
        continue
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $cell"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# ---- Record ----------------------------------------------------------------
set report [open $build/reports/scan_swap.txt w]
puts $report [format "%-22s %d" swapped $swapped]
puts $report [format "%-22s %d" not_scanned [llength $kept]]
foreach name $kept {
    puts $report "  not scanned          $name"
}
close $report
puts [exec cat $build/reports/scan_swap.txt]

write_db $build/4_scan.odb
