# ---------------------------------------------------------------------------
# pdn.tcl  Bank tile power grid
# ---------------------------------------------------------------------------
source flow/scripts/open.tcl
open_design $build/2_floorplan.odb

# ---- Supply nets -----------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Grid ------------------------------------------------------------------
# Rails on M1 and M2, straps on M5 and M6 at a 5.4 um pitch. The M6 straps
# are the tile's supply pins, where the top's via stacks land.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width $::env(M5_STRAP_WIDTH) \
    -spacing $::env(M5_STRAP_SPACING) -pitch $::env(STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid tile -layer M6 -width $::env(M6_STRAP_WIDTH) \
    -spacing $::env(M6_STRAP_SPACING) -pitch $::env(STRAP_PITCH) -offset $::env(M6_STRAP_OFFSET)
source flow/lsq_tile/north_pair.tcl
set core [ord::get_db_core]
set north [north_pair_offset [expr {[$core dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
if {$north ne ""} {
    add_pdn_stripe -grid tile -layer M6 -width $::env(M6_STRAP_WIDTH) \
        -spacing $::env(M6_STRAP_SPACING) -pitch $::env(STRAP_PITCH) -offset $north \
        -number_of_straps 1
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
