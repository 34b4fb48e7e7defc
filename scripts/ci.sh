#!/usr/bin/env bash
# Runs the CI steps in two lanes side by side, prints one line a step as it ends, then a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.result build/ci/flow.stage
cores=$(nproc)
flow_threads=$(make -s --no-print-directory threads)
if [[ ! $flow_threads =~ ^[0-9]+$ ]]; then
    echo "CI: make threads gave '$flow_threads', not a thread count"
    exit 1
fi

# The function steps take the cores that the flow leaves idle: all but one while
# synthesis and the floorplan stages run, on one thread whatever THREADS says, and
# what THREADS leaves from placement on. The flow keeps the Makefile's thread
# count, since placement depends on it.
function_jobs() {
    case $(<build/ci/flow.stage) in
        synth | floorplan) echo $((cores - 1)) ;;
        done) echo "$cores" ;;
        *) echo $((cores > flow_threads ? cores - flow_threads : 1)) ;;
    esac
}

# finished children's CPU seconds, read without a fork
child_cpu() {
    local stat
    read -r -a stat <"/proc/$BASHPID/stat"
    cpu=$(((stat[15] + stat[16]) / ticks))
}
ticks=$(getconf CLK_TCK)

# The lanes share stdout, so a step's lines go out in one piece under a lock.
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    local cpu before report
    child_cpu
    before=$cpu
    if "$@" >"$log" 2>&1; then
        echo pass >"build/ci/$name.result"
        report="PASS $name ($((SECONDS - start)) s)"
    else
        echo fail >"build/ci/$name.result"
        report="FAIL $name ($((SECONDS - start)) s), last lines of $log:"$'\n'"$(tail -n 30 "$log")"
    fi
    child_cpu
    echo "ci: $name took $((SECONDS - start)) s, $((cpu - before)) s of CPU" >>"$log"
    {
        flock 9
        printf '%s\n' "$report"
        grep -h "^SIGNOFF \|^FIGURE \|^OPEN " "$log" || true
    } 9>build/ci/output.lock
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

flow_step() {
    echo "$1" >build/ci/flow.stage
    step "$@"
}

echo synth >build/ci/flow.stage

# function
(
    step lock make lock
    step bench make bench JOBS="$(function_jobs)"
    step mutants make mutants JOBS="$(function_jobs)"
    step coverage make coverage JOBS="$(function_jobs)"
    step mutant_proofs make mutant_proofs
    step reset4state make reset4state
    step start_state make start_state
) &
function_lane=$!

# flow through global placement
(
    flow_step synth make synth
    flow_step floorplan make floorplan
    flow_step place make place
    flow_step early make early
    flow_step floorplan_targets listed floorplan make check_floorplan
    echo done >build/ci/flow.stage
) &
flow_lane=$!

wait "$function_lane"
wait "$flow_lane"

passed=0
failed=0
for name in lock bench mutants coverage mutant_proofs reset4state start_state \
    synth floorplan place early floorplan_targets; do
    case $(cat "build/ci/$name.result" 2>/dev/null) in
        pass) passed=$((passed + 1)) ;;
        fail) failed=$((failed + 1)) ;;
        *)
            echo "FAIL $name (no result)"
            failed=$((failed + 1))
            ;;
    esac
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
