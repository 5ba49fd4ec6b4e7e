# ---------------------------------------------------------------------------
# swap_apply.tcl  Threshold swaps applied to the routed level
# ---------------------------------------------------------------------------
read_db $::env(BUILD)/7_3_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

set handle [open $::env(BUILD)/reports/eco_swaps.txt]
set count 0
foreach line [split [string trim [read $handle]] \n] {
    lassign $line name master
    set inst [$block findInst $name]
    set cell [$db findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} {
        error "no instance $name or master $master"
    }
    if {[$cell getWidth] != [[$inst getMaster] getWidth]} {
        error "$name: $master is not as wide as [[$inst getMaster] getName]"
    }
    $inst swapMaster $cell
    incr count
}
close $handle
puts "swap_apply: $count cells swapped"

write_db $::env(BUILD)/7_3_eco.odb
