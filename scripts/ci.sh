#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Count one step's result
record() {
    local name="$1"
    local status="$2"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: step $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED"
    fi
}

# Run one step in the foreground
step() {
    local name="$1"
    shift
    echo "ci: step $name: $*"
    local start=$SECONDS
    "$@"
    local status=$?
    echo "ci: step $name took $((SECONDS - start)) s"
    record "$name" "$status"
}

# Check that a signoff run ended with an accepted verdict
verdict() {
    local report="$1"
    local accepted="$2"
    if [ ! -f "$report" ]; then
        echo "ci: $report is missing"
        return 1
    fi
    local found
    found=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" "$report") || return 1
    echo "ci: $report gives $found"
    [[ " $accepted " == *" $found "* ]]
}

step model make -s model
step cases make -s cases
step fourstate make -s fourstate
step saturation-flags make -s saturation-flags

# Start the testbench, coverage and mutants beside the flow
echo "ci: step function started in the background, log build/ci/function.log"
function_start=$SECONDS
make -s function THREADS=6 > build/ci/function.log 2>&1 &
function_pid=$!

# Place in a build folder of its own
# CI places without timing-driven global placement and without the timing
# repair after it, the two slowest steps before the tree, which change none
# of the checks below. The folder keeps this placement away from the full
# flow's stages.
ci_flow="FLOW_BUILD=$PWD/build/ci/flow"
step place make -s place FLOW_THREADS=8 GPL_TIMING_DRIVEN=0 FLOW_PLACE_REPAIR=0 "$ci_flow"

# Run the early sign-off and the floorplan check
# They run one after the other, because each first checks the hashes of the
# flow's stages in the same folder.
step early make -s early "$ci_flow"
step early-verdict verdict build/signoff/alu_tile.early/report.json "PARTIAL"
step floorplan make -s check-floorplan "$ci_flow"

# Collect the function checks
wait "$function_pid"
function_status=$?
echo "ci: step function took $((SECONDS - function_start)) s"
tail -n 25 build/ci/function.log
record function "$function_status"
step function-verdict verdict build/signoff/function/report.json "PARTIAL"

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
