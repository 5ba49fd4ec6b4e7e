# ---------------------------------------------------------------------------
# layout_dump.tcl  Instance boxes of a placed level for its picture
# ---------------------------------------------------------------------------
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind block
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        continue
    } elseif {[string match "*DFF*" [$master getName]] || [string match "SDF*" [$master getName]]} {
        set kind flop
    } elseif {[string match "ICG*" [$master getName]] || [string match "*clkbuf*" [$inst getName]]} {
        set kind clock
    } else {
        set kind logic
    }
    set box [$inst getBBox]
    puts $out "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
exit
