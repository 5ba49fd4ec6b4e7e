# ---------------------------------------------------------------------------
# pdn.tcl  Top power grid, tile feeds and bump landings
# ---------------------------------------------------------------------------
source flow/scripts/open.tcl
open_design $build/2_floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} {
    expr {round($value * $::dbu)}
}

# ---- Supply nets -----------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Grid ------------------------------------------------------------------
# The spine and the south band have the tile's own pattern: rails on M1 and
# M2, straps on M5 and M6. VDD and VSS pairs on M9 at 10.8 um cover the whole
# die, tiles included. M7 carries only the via stacks from M6 to M9, at every
# crossing of an M9 strap with an M6 strap of the spine or of a tile. The cut
# pitches keep the stacked cuts at the kit's spacing.
set feed_pitch $::env(TILE_FEED_PITCH)
define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M5 -width $::env(M5_STRAP_WIDTH) \
    -spacing $::env(M5_STRAP_SPACING) -pitch $::env(STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid spine -layer M6 -width $::env(M6_STRAP_WIDTH) \
    -spacing $::env(M6_STRAP_SPACING) -pitch $::env(STRAP_PITCH) -offset $::env(M6_STRAP_OFFSET)
add_pdn_stripe -grid spine -layer M9 -width 1.6 -spacing 1.0 -pitch $feed_pitch -offset 2.7
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M6 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name tile_feed -macro -cells lsq_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile_feed -layers {M6 M9} -cut_pitch {0.114 0.114}

# M8 pairs cross the M9 pairs. They form a grid of their own, because pdngen
# takes M8 above M6 in one grid for a gap in the M6 straps and stops.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 1.6 -spacing 1.0 -pitch $feed_pitch -offset 2.7
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# ---- Bump landings ---------------------------------------------------------
# Bumps stand on a square grid centred on the die, VDD and VSS alternating
# as a checkerboard. Each lands on a square of M9 of its own net, which is the
# block's supply pin there. The other net's M9 straps and stacks are cut back
# from the square by the spacing margin.
set pitch  $::env(BUMP_PITCH)
set pad    $::env(BUMP_PAD)
set margin 0.5
set die    [$block getDieArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set columns [expr {int(($width - $pad) / $pitch) + 1}]
set rows    [expr {int(($height - $pad) / $pitch) + 1}]
set x0 [expr {$width / 2 - ($columns - 1) * $pitch / 2.0}]
set y0 [expr {$height / 2 - ($rows - 1) * $pitch / 2.0}]
set m9 [$tech findLayer M9]

foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setSpecial
}

# Only M9 straps and the vias that reach M8 or M9 can touch a square
proc upper_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[[$via getTopLayer] getName] in {M8 M9}} {
                    lappend shapes $box
                }
            } elseif {[[$box getTechLayer] getName] eq "M9"} {
                lappend shapes $box
            }
        }
    }
    return $shapes
}
set shapes [dict create VDD [upper_shapes [$block findNet VDD]] VSS [upper_shapes [$block findNet VSS]]]

set bumps {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
        set cx [expr {$x0 + $i * $pitch}]
        set cy [expr {$y0 + $j * $pitch}]
        set x1 [dbu [expr {$cx - $pad / 2}]]
        set y1 [dbu [expr {$cy - $pad / 2}]]
        set x2 [dbu [expr {$cx + $pad / 2}]]
        set y2 [dbu [expr {$cy + $pad / 2}]]
        lappend bumps [list $name $cx $cy]

        # Other net cut back from the square; M9 straps run north-south and
        # keep their parts beyond it
        set keep_x1 [expr {$x1 - [dbu $margin]}]
        set keep_y1 [expr {$y1 - [dbu $margin]}]
        set keep_x2 [expr {$x2 + [dbu $margin]}]
        set keep_y2 [expr {$y2 + [dbu $margin]}]
        set kept {}
        foreach box [dict get $shapes $other] {
            if {[$box xMax] <= $keep_x1 || [$box xMin] >= $keep_x2 || [$box yMax] <= $keep_y1 || [$box yMin] >= $keep_y2} {
                lappend kept $box
                continue
            }
            if {[$box isVia]} {
                odb::dbSBox_destroy $box
                continue
            }
            set swire [$box getSWire]
            set bx1 [$box xMin]
            set bx2 [$box xMax]
            set by1 [$box yMin]
            set by2 [$box yMax]
            set type [$box getWireShapeType]
            odb::dbSBox_destroy $box
            if {$by1 < $keep_y1} {
                lappend kept [odb::dbSBox_create $swire $m9 $bx1 $by1 $bx2 $keep_y1 $type]
            }
            if {$by2 > $keep_y2} {
                lappend kept [odb::dbSBox_create $swire $m9 $bx1 $keep_y2 $bx2 $by2 $type]
            }
        }
        dict set shapes $other $kept

        # Landing square and pin
        set net [$block findNet $name]
        set swire [lindex [$net getSWires] 0]
        odb::dbSBox_create $swire $m9 $x1 $y1 $x2 $y2 STRIPE
        set bpin [odb::dbBPin_create [$block findBTerm $name]]
        odb::dbBox_create $bpin $m9 $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
    }
}

# ---- Record ----------------------------------------------------------------
set report [open $build/reports/bumps.txt w]
puts $report [format "%-6s %10s %10s" net x_um y_um]
foreach bump $bumps {
    puts $report [format "%-6s %10.3f %10.3f" {*}$bump]
}
close $report
puts "[llength $bumps] bumps, $columns columns by $rows rows at $pitch um"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
