#!/bin/bash
# landing checks: the partition flow and the top synthesis run in the background
# while the benches run, then the checks that need their databases
set -u
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

passed=()
failed=()

check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        passed+=("$name")
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        failed+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log" | sed 's/^/      /'
    fi
}

# background builds
make part-place NUM_CORES=8 >"$logs/part-place.log" 2>&1 &
part_job=$!
make top-netlist >"$logs/top-netlist.log" 2>&1 &
top_job=$!

# function checks on the sources
check bench-corr_top make bench-top
check bench-corr_part make bench-part
check bench-lags make bench-lags
check coverage-corr_top make coverage-top
check coverage-corr_part make coverage-part
check mutants-corr_top make mutants-top NUM_CORES=3
check mutants-corr_part make mutants-part NUM_CORES=3
check latency make latency
check fourstate-rtl make fourstate
check antenna-strict-test make antenna-strict-test

# checks on the placed partition and the synthesized top
check part-place wait $part_job
check top-netlist wait $top_job
check check-floorplan make check-floorplan
check early-corr_part make early-part
check early-corr_top make early-top

echo
echo "failed: ${failed[*]:-none}"
echo "${#passed[@]} passed, ${#failed[@]} failed"
test ${#failed[@]} -eq 0
