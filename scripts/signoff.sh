#!/usr/bin/env bash
# Mastic-ILV sign-off: every check of the signoff command, then the project's own scripts on the final layout
# Run from the repository's root after the flow: FLOW_DIR=build/flow THREADS=8 [RECORD=1] scripts/signoff.sh
# For the ECO: FLOW_DIR=build/eco_rst_fab CONFIG=signoff/mastic_ilv_rst_fab.toml OUT=build/signoff/mastic_ilv_rst_fab
#   OWN_PREFIX=rst_fab_ RTL_DIR=... TB_DIR=... ECO=1 scripts/signoff.sh (make eco_signoff)
# The own scripts' rows in signoff/pending are keyed by the script's name, with OWN_PREFIX
# ahead of it for an ECO, so that the flow's rows and the ECO's stay apart.
set -uo pipefail
cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow}
threads=${THREADS:-8}
config=${CONFIG:-signoff/mastic_ilv.toml}
out=${OUT:-build/signoff/mastic_ilv}
pending=signoff/pending
prefix=${OWN_PREFIX:-}
logs=$flow_dir/logs/signoff
mkdir -p "$logs"
export FLOW_DIR=$flow_dir THREADS=$threads
failed=0

# signoff command
# It exits 0 for SIGNOFF PASS and for SIGNOFF OPEN, where every failure has a row in signoff/pending.
# RECORD=1 writes the run's figures into runs/signoff.csv, to be committed.
record=()
[[ ${RECORD:-0} == 1 ]] && record=(--record)
[[ -f $pending ]] || { echo "signoff: no pending list $pending"; exit 1; }
signoff run "$config" -j "$threads" --out "$out" "${record[@]}" 2>&1 | tee "$logs/signoff.log"
verdict=$(grep -h "^SIGNOFF " "$logs/signoff.log" | tail -n 1)
if [[ -z $verdict ]]; then
    echo "signoff: no verdict line"
    failed=1
elif [[ $verdict != "SIGNOFF PASS"* && $verdict != "SIGNOFF OPEN"* ]]; then
    failed=1
fi

# own scripts
# A miss is open when its key has a row in signoff/pending, and a row whose script
# passes is stale, as signoff treats its own rows.
pending_row() {
    grep -q "^$1[[:space:]]" "$pending"
}
own() {
    local key=$prefix$1
    shift
    local log=$logs/$key.log
    if "$@" >"$log" 2>&1; then
        if pending_row "$key"; then
            echo "FAIL $key: passes, but $pending still lists it"
            failed=1
        else
            echo "PASS $key"
        fi
    elif pending_row "$key"; then
        echo "OPEN $key ($pending), last lines of $log:"
        tail -n 12 "$log"
    else
        echo "FAIL $key, last lines of $log:"
        tail -n 30 "$log"
        failed=1
    fi
}
tcl() {
    openroad -threads "$threads" -no_splash -exit "$1"
}

own hold_tt tcl scripts/hold_tt.tcl
own clock_tree tcl scripts/clock_tree.tcl
own hold_share tcl scripts/hold_share.tcl
own slvt_share tcl scripts/slvt_share.tcl
own m7_reservation tcl scripts/m7_reservation.tcl
own check_abstract tcl scripts/check_abstract.tcl
# An ECO keeps the start's floorplan, which its configuration's [frozen] holds, and
# its folder has no placement stage for the floorplan check to read.
if [[ ${ECO:-0} == 1 ]]; then
    echo "NOT RUN floorplan: the ECO keeps the start's floorplan ([frozen] keeps outline, pins and placement)"
else
    own floorplan tcl scripts/check_floorplan.tcl
fi
own scan_shift scripts/scan_shift.sh
own reset_4state scripts/reset_4state.sh --via-yosys

echo "sign-off: $verdict"
if [[ $failed -ne 0 ]]; then
    echo "sign-off: FAIL"
    exit 1
fi
echo "sign-off: every miss is listed in $pending"
