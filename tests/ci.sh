#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Record one check's outcome
record() {
    local name=$1
    local status=$2
    if [ "$status" -eq 0 ]; then
        echo "ci: PASS $name"
        passed=$((passed + 1))
    else
        echo "ci: FAIL $name (exit $status, log build/ci/$name.log)"
        tail -20 "build/ci/$name.log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# Run one check in the foreground
check() {
    local name=$1
    shift
    echo "ci: running $name"
    "$@" > "build/ci/$name.log" 2>&1
    record "$name" $?
}

# Run one check that must fail
check_fails() {
    local name=$1
    shift
    echo "ci: running $name (must fail)"
    "$@" > "build/ci/$name.log" 2>&1
    local status=$?
    if [ "$status" -ne 0 ]; then
        record "$name" 0
    else
        record "$name" 1
    fi
}

RTL_FILES=$(python3 -c "import json; print(' '.join(json.load(open('designs/brt_top.json'))['files']))")

# Start the partition's flow through global placement beside the function checks
echo "ci: starting the partition flow through global placement"
make part-gp > build/ci/part-gp.log 2>&1 &
flow_job=$!

check lock signoff lock
check top-function signoff run signoff/brt_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top-function
check part-function signoff run signoff/brt_part.toml --only lock,design,bench,mutants,coverage --out build/ci/part-function
check uis4 make check-uis4
check reset-structure python3 tests/reset_check.py brt_top brt_rst_sync $RTL_FILES rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x64.sv
check_fails reset-structure-bad-input python3 tests/reset_check.py brt_rst_sync brt_rst_sync tests/cases/reset_sync_one_stage.sv
check drc-spacing python3 tests/drc_spacing_selftest.py

# Partition flow, then its placed checks
echo "ci: waiting for the partition flow"
wait $flow_job
record part-gp $?
check part-early signoff run signoff/brt_part.toml --early build/part/results/asap7/brt_part/base/3_3_place_gp.odb --out build/ci/part-early
check floorplan make check-floorplan
check floorplan-bad-inputs make check-floorplan-selftest

# Partition views, then the top's synthesis and its early sign-off
check part-abstract make part-abstract PART_ABSTRACT_SOURCE=3_place
check top-synth make top-synth
check top-early signoff run signoff/brt_top.toml --early build/top/results/asap7/brt_top/base/1_2_yosys.v --out build/ci/top-early

# Planted faults, each in a copy of the project once the flow has stopped writing
check top-faults signoff run signoff/brt_top.toml --only faults --out build/ci/top-faults

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
