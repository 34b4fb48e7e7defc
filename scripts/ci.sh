#!/usr/bin/env bash
# Runs the CI steps in order and prints one line a step and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 30 "$log"
    fi
    grep -h "^SIGNOFF \|^FIGURE \|^OPEN " "$log" || true
}

# A failing own script whose key has a row in signoff/pending is open, not failed,
# as signoff treats its own rows; a passing one with a row is stale and fails.
listed() {
    local key=$1
    shift
    if "$@"; then
        if grep -q "^$key[[:space:]]" signoff/pending; then
            echo "signoff/pending lists $key, which passes"
            return 1
        fi
        return 0
    fi
    if grep -q "^$key[[:space:]]" signoff/pending; then
        echo "OPEN $key (signoff/pending)"
        return 0
    fi
    return 1
}

# function
step lock make lock
step bench make bench
step mutants make mutants
step mutant_proofs make mutant_proofs
step coverage make coverage
step reset4state make reset4state
step start_state make start_state

# flow through global placement
step synth make synth
step floorplan make floorplan
step place make place
step early make early
step floorplan_targets listed floorplan make check_floorplan

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
