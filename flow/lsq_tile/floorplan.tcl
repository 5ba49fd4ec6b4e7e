# ---------------------------------------------------------------------------
# floorplan.tcl  Bank tile outline, rows, taps and pins
# ---------------------------------------------------------------------------
source flow/scripts/open.tcl
read_libraries slow
open_design $build/1_synth.v
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---- Outline ---------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set margin      $::env(CORE_MARGIN)
set aspect      $::env(ASPECT_RATIO)
set core_target [expr {$cell_area / $utilization}]

# Die width W from (W - 2m)(aW - 2m) = core area. W is then rounded to
# 0.27 um (five sites, one row), so that with a two-row margin the core
# holds whole sites and an even number of rows.
set b [expr {-2.0 * $margin * (1 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_width  [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set die_width  [expr {round($die_width / 0.27) * 0.27}]
set die_height [expr {$aspect * $die_width}]
set core_box   [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ---- Well taps -------------------------------------------------------------
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# ---- Pin order -------------------------------------------------------------
# West edge, south to north. The store entries and the load searches that
# compare against them take the south half, the load entries and the store
# searches the north half, with the control inputs between them. Each search
# bus enters beside its compare rows and its result leaves beside the pick
# that drives it. Neighbouring pins alternate between M4 and M6, and M6 pins
# keep clear of the M6 supply straps.
set pin_order {}
foreach port {0 1 2} {
    foreach bus {load_valid load_index load_addr load_mask load_rob_tag fwd_hit fwd_young fwd_cover fwd_data} {
        lappend pin_order $bus/$port/3
    }
}
lappend pin_order drain_read_valid drain_read_index drain_hit drain_addr drain_mask drain_data
lappend pin_order store_commit_valid store_commit_index store_free_valid store_free_index
lappend pin_order store_head_here store_head_offset
lappend pin_order scan_in scan_out scan_en test_mode clk reset_in bank_enable_in bank_id
lappend pin_order alloc_valid alloc_store alloc_bank alloc_offset alloc_rob_tag flush_valid flush_rob_tag
lappend pin_order load_head_here load_head_offset load_free_valid load_free_index
foreach port {0 1} {
    foreach bus {store_valid store_index store_addr store_mask store_data store_rob_tag viol_hit viol_young viol_rob_tag} {
        lappend pin_order $bus/$port/2
    }
}

source flow/scripts/pins.tcl
set ::pin_keep_clear [dict create M6 [list [expr {$margin + $::env(M6_STRAP_OFFSET) - $::env(M6_STRAP_WIDTH) / 2}] $::env(STRAP_PITCH) \
    [expr {2 * $::env(M6_STRAP_WIDTH) + $::env(M6_STRAP_SPACING) + 0.2}]]]
source flow/lsq_tile/north_pair.tcl
set north [north_pair_offset [expr {$die_height - 2 * $margin}]]
if {$north ne ""} {
    set low [expr {$margin + $north - $::env(M6_STRAP_WIDTH) / 2}]
    dict set ::pin_keep_bands M6 [list [list $low \
        [expr {$low + 2 * $::env(M6_STRAP_WIDTH) + $::env(M6_STRAP_SPACING)}]]]
}
set ordered [expand_pin_order $block $pin_order]
set pitch [place_pin_row $ordered west $margin [expr {$die_height - $margin}] $::env(PIN_LAYERS)]
check_pin_order $block

# ---- Record ----------------------------------------------------------------
# The outline's basis travels with the database, for the floorplan check
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
set report [open $build/reports/floorplan.txt w]
puts $report [format "%-22s %s" design $design]
puts $report [format "%-22s %.3f x %.3f um" die $die_width $die_height]
puts $report [format "%-22s %.3f x %.3f um" core [expr {$die_width - 2 * $margin}] [expr {$die_height - 2 * $margin}]]
puts $report [format "%-22s %.1f um2" synth_cell_area $cell_area]
puts $report [format "%-22s %.1f um2" core_area $core_area]
puts $report [format "%-22s %.2f %%" utilization [expr {100.0 * $cell_area / $core_area}]]
puts $report [format "%-22s %d on the west edge, %.3f um apart" pins [llength $ordered] $pitch]
close $report
puts [exec cat $build/reports/floorplan.txt]

write_db $build/2_floorplan.odb
