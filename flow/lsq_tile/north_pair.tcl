# ---------------------------------------------------------------------------
# north_pair.tcl  Extra M6 supply pair at the tile's north end
# ---------------------------------------------------------------------------
# The M6 pairs run at the strap pitch from the south end of the core and
# stop 4.4 um short of its north edge, where the rows hung from M5 alone
# and the tile had its worst drop (run ir-maps-clean). One more pair is
# centred in that gap. Returns the centre of its first strap above the
# core's lower edge in um, or "" where the gap is under half a pitch.
proc north_pair_offset {core_height} {
    set width   $::env(M6_STRAP_WIDTH)
    set spacing $::env(M6_STRAP_SPACING)
    set pitch   $::env(STRAP_PITCH)
    set offset  $::env(M6_STRAP_OFFSET)
    set span    [expr {2 * $width + $spacing}]
    set count   [expr {int(floor(($core_height - $offset + $width / 2 - $span) / $pitch)) + 1}]
    set last    [expr {$offset - $width / 2 + ($count - 1) * $pitch + $span}]
    set gap     [expr {$core_height - $last}]
    if {$gap < $pitch / 2} {
        return ""
    }
    return [expr {$last + ($gap - $span) / 2 + $width / 2}]
}
