#!/bin/bash
# Top-level testbench runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Build folder and design sources, overridable for a netlist
build=${BENCH_BUILD:-$root/build/bench}
period=${BENCH_PERIOD_NS:-0.941}
if [ -n "${BENCH_DESIGN:-}" ]; then
    design=($BENCH_DESIGN)
else
    design=(rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv tests/models/*.sv)
fi

# Require the bridge's bound read check on the RTL, the only design that has the bridge module
checks=""
if [ -z "${BENCH_DESIGN:-}" ]; then
    checks="+require_bridge_check"
fi

# Runs, one line of plusargs each
runs=(
    "+test=workload"
    "+test=late_early"
    "+test=sizes"
    "+test=growth"
    "+test=malformed"
    "+test=backpressure +seed=1 +short_stalls=slots,four_writers"
    "+test=backpressure +case=growth +seed=2"
    "+test=backpressure +case=workload +seed=3 +stalls=30"
    "+test=backpressure +case=slots +seed=4 +stalls=10"
    "+test=registers"
    "+test=resets"
    "+test=levels"
)
if [ $# -gt 0 ]; then
    runs=("$@")
fi

# Build once
mkdir -p "$build"
echo "building the bench in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module pnc_tb -Mdir "$build/obj" -o pnc_tb \
        "${design[@]}" tb/*.sv > "$build/build.log" 2>&1; then
    grep -m 20 "%Error" "$build/build.log"
    echo "build failed, see $build/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi

# Run each, judged by its exit status, its last line and any failure message
passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$build/$(echo "$name" | tr '/' '_').log"
    start=$(date +%s.%N)
    "$build/obj/pnc_tb" $run $checks +period_ns="$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    figure=$(grep -h '^FIGURE' "$log" | tr '\n' ' ')
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
        passed=$((passed + 1))
        printf 'PASS  %-52s %6.2f s  %s\n' "$name" "$seconds" "$figure"
    else
        failed=$((failed + 1))
        printf 'FAIL  %-52s %6.2f s  %s\n' "$name" "$seconds" "$(grep -m 1 'BENCH FAIL\|%Error' "$log")"
        grep -m 5 '^ERROR' "$log" | sed 's/^/      /'
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
