#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh  Checks run on every landing
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log" | sed 's/^/      /'
    fi
}

# ---- Flow of the tile, in the background -----------------------------------
# The tile is taken through placement while the bench and mutants run.
(make lsq_tile-place lsq_tile-check check-bad-input NUM_CORES=6 > "$logs/tile_flow_run.log" 2>&1
 echo $? > "$logs/tile_flow.status") &
tile_flow=$!

# ---- Function ---------------------------------------------------------------
step bench       signoff run signoff/lsq_top.toml --only lock,design,bench,mutants,coverage
step checks      bash tests/cases/check_scripts.sh

# ---- Top netlist and its constraints ----------------------------------------
step top_synth   make lsq_top-synth NUM_CORES=4
step top_early   signoff run signoff/lsq_top.toml --early build/lsq_top/1_synth.v

# ---- Tile placement, floorplan targets and constraints ------------------------
wait $tile_flow
step tile_flow   test "$(cat "$logs/tile_flow.status")" = 0
if [ "$(cat "$logs/tile_flow.status")" != 0 ]; then
    tail -n 25 "$logs/tile_flow_run.log" | sed 's/^/      /'
else
    grep -E "setup_wns|setup_tns|^cells|utilization|CHECK" "$logs/tile_flow_run.log" | sed 's/^/      /'
fi
step tile_early  signoff run signoff/lsq_tile.toml --early build/lsq_tile/5_place.odb

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
