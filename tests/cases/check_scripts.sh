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

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
