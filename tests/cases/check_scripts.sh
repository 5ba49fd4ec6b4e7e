#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_scripts.sh  Own check scripts failing on bad inputs
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."
work=build/checks/cases
mkdir -p $work
passed=0
failed=0

# expect NAME MESSAGE COMMAND...: the command must exit 1 and print MESSAGE
expect() {
    local name=$1 message=$2
    shift 2
    "$@" >$work/$name.log 2>&1
    local status=$?
    if [[ $status -eq 1 ]] && grep -qF -- "$message" $work/$name.log; then
        echo "PASS  $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (exit $status, see $work/$name.log)"
        failed=$((failed + 1))
    fi
}

expect scan_broken_chain "chain 1: chain reaches TIELOx1_ASAP7_75t_L tie/L; simulation matched at none" \
    python3 scripts/scan_sim.py lsq_tile --netlist tests/cases/scan_broken_chain.v --work $work/scan_sim
expect scan_missing "FAIL no netlist" \
    python3 scripts/scan_sim.py lsq_tile --netlist tests/cases/missing.v --work $work/scan_sim
expect xcheck_no_reset "FAIL 1 control outputs unknown after reset (drain_hit)" \
    python3 scripts/xcheck.py lsq_tile --netlist tests/cases/xcheck_no_reset.v --work $work/xcheck
expect xcheck_missing "FAIL no netlist" \
    python3 scripts/xcheck.py lsq_tile --netlist tests/cases/missing.v --work $work/xcheck
expect vt_share_over "FAIL SLVT share above 25 % in lsq_tile" \
    python3 scripts/vt_share.py lsq_tile --tile-netlist tests/cases/vt_share_over.v
expect vt_share_missing "FAIL no netlist" \
    python3 scripts/vt_share.py lsq_tile --tile-netlist tests/cases/missing.v

tech_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef
expect vt_share_seven_tiles "FAIL tests/cases/vt_share_seven_tiles.v holds 7 tile instances, expected 8" \
    python3 scripts/vt_share.py --tile-netlist tests/cases/vt_share_over.v --top-netlist tests/cases/vt_share_seven_tiles.v
expect floorplan_top_channel "FAIL  channel_1_2                12.000 um, blocked, 0 cells inside" \
    env CHECK_LEVEL=lsq_top CHECK_DESIGN=tests/cases/bad_top_floorplan.def \
    CHECK_LEFS="$tech_lef tests/cases/bad_top_tile.lef" \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Hold-buffer census: a database that is not there, a tile without scan_en,
# and a hold buffer whose fan-in has an open gate input
cell_lef=$(dirname $tech_lef)/asap7sc7p5t_28_L_1x_220121a.lef
census=(env CENSUS_LEVEL=lsq_tile CENSUS_LEFS="$tech_lef $cell_lef" CENSUS_REPORT=$work/census.txt)
expect census_missing "census: no database tests/cases/missing.odb" \
    "${census[@]}" CENSUS_DB=tests/cases/missing.odb \
    openroad -exit -no_init -no_splash scripts/hold_census.tcl
expect census_no_scan_en "census: lsq_tile has no scan_en port" \
    "${census[@]}" CENSUS_DB=tests/cases/census_no_scan_en.def \
    openroad -exit -no_init -no_splash scripts/hold_census.tcl
expect census_open_input "census: valid/B is unconnected" \
    "${census[@]}" CENSUS_DB=tests/cases/census_open_input.def \
    openroad -exit -no_init -no_splash scripts/hold_census.tcl

# Feed points, written under the work folder so that a pass would not
# overwrite the committed ones
sources=(--top-out $work/power_sources/lsq_top.sources.toml --tile-out $work/power_sources/lsq_tile.sources.toml
         --sites $work/power_sources/tile_sites.tsv --instance-out $work/power_sources/instances
         --spine-sites $work/power_sources/spine_sites.tsv)
expect power_sources_square_pin "power_sources: FAIL VDD pin at 17.222 7.190 lies on no VDD M9 strap" \
    python3 scripts/power_sources.py --top tests/cases/power_sources_square_pin.def --lef $tech_lef "${sources[@]}"
expect power_sources_missing "power_sources: FAIL no database tests/cases/missing.odb" \
    python3 scripts/power_sources.py --top tests/cases/missing.odb "${sources[@]}"

expect flat_timing_unlinked "flat_timing: FAIL u_tile0 is not linked to a tile netlist" \
    env FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP=tests/cases/flat_timing_top.v \
    FLAT_TILE=tests/cases/flat_timing_wrong_tile.v FLAT_REPORT=$work/flat_timing.rpt \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl
expect flat_timing_missing "flat_timing: FAIL no file tests/cases/missing.spef" \
    env FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP=tests/cases/flat_timing_top.v \
    FLAT_TILE=tests/cases/flat_timing_tile.v FLAT_TOP_SPEF=tests/cases/missing.spef \
    FLAT_TILE_SPEF=tests/cases/missing.spef FLAT_REPORT=$work/flat_timing.rpt \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl
# The top's SDC needs its port names, hence a top of its own. Its SPEF
# leaves out the net from ring_reg/QN to ring_so, and its 17 unused inputs
# drive no load, so they are counted apart and do not fail.
expect flat_timing_unannotated "flat_timing: FAIL 1 drivers with loads without parasitics and 0 with part of them" \
    env FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP=tests/cases/flat_timing_ports_top.v \
    FLAT_TILE=tests/cases/flat_timing_tile.v FLAT_TOP_SPEF=tests/cases/flat_timing_unannotated.spef \
    FLAT_TILE_SPEF=tests/cases/flat_timing_tile.spef FLAT_REPORT=$work/flat_timing.rpt \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl

# The small stand-in top misses hold by 15.4 ps with its clock trees and
# without wires, and the judgment of slack must fail it
expect flat_timing_hold "flat_timing: FAIL func at SS misses hold -15.4 ps (at least 0.0 ps)" \
    env FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP=tests/cases/flat_timing_ports_top.v \
    FLAT_TILE=tests/cases/flat_timing_tile.v FLAT_TOP_SPEF=none FLAT_TILE_SPEF=none \
    FLAT_REPORT=$work/flat_timing.rpt \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl

# Hand-off views: an abstract cut off in a pin against a small stand-in for
# the database, a layout with one tile left out, and a folder without views
views=$work/views_bad
rm -rf $views && mkdir -p $views
cp tests/cases/views_truncated_top.lef $views/lsq_top.lef
expect views_truncated_lef "lef      FAIL $views/lsq_top.lef: ODB-0292 LEF data from $views/lsq_top.lef is discarded due to errors" \
    python3 scripts/views_readback.py --views $views --top-db tests/cases/views_top.def --checks lef \
    --work $work/views_readback
${PYTHON_EXE:-python3} tests/cases/views_seven_tiles.py $views > $work/views_seven_tiles_input.log 2>&1
expect views_seven_tiles "gds      FAIL $views/lsq_top.gds holds 7 lsq_tile instances in lsq_top (parents lsq_top), expected 8" \
    ${PYTHON_EXE:-python3} scripts/views_readback.py --views $views --tile-gds $views/lsq_tile.gds --checks gds \
    --work $work/views_readback
expect views_missing "files    FAIL no file tests/cases/missing/lsq_top.gds" \
    python3 scripts/views_readback.py --views tests/cases/missing --checks files --work $work/views_readback

expect ir_sum_over "ir_sum: FAIL worst sum 17.00 mV at u_tile5 VSS, 2.429 % of 0.700 V (power corner TT), limit 2.4 % (16.80 mV)" \
    python3 scripts/ir_sum.py --tile-run tests/cases/ir_sum/tile --top-run tests/cases/ir_sum/top_over
expect ir_sum_unparsed "ir_sum: FAIL tests/cases/ir_sum/top_unparsed/ir/VSS.voltage.csv: unparsed line 5" \
    python3 scripts/ir_sum.py --tile-run tests/cases/ir_sum/tile --top-run tests/cases/ir_sum/top_unparsed
expect ir_sum_no_ir "ir_sum: FAIL tests/cases/ir_sum/top_no_ir/report.json has no ir check" \
    python3 scripts/ir_sum.py --tile-run tests/cases/ir_sum/tile --top-run tests/cases/ir_sum/top_no_ir
# The top in ir_sum/top passes with the one tile run (16.50 mV at u_tile5
# VDD), and u_tile6's own run adds 3.5 mV more than the others.
expect ir_sum_instance_over "ir_sum: FAIL worst sum 18.50 mV at u_tile6 VDD, 2.643 % of 0.700 V (power corner TT), limit 2.4 % (16.80 mV); 3.304 % at 1.25 x virus power, limit 3 %" \
    python3 scripts/ir_sum.py --instance-runs 'tests/cases/ir_sum/instances/{instance}' --top-run tests/cases/ir_sum/top
expect ir_sum_instance_missing "ir_sum: FAIL no report tests/cases/ir_sum/tile_u_tile0/report.json" \
    python3 scripts/ir_sum.py --instance-runs 'tests/cases/ir_sum/tile_{instance}' --top-run tests/cases/ir_sum/top

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
