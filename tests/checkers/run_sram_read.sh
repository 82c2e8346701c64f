#!/bin/bash
# SRAM late read check
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if [ -z "${SRAM_READ_SIMULATE:-}" ]; then
    echo "sram-read-check: FAIL, SRAM_READ_SIMULATE names no simulator command"
    exit 1
fi
if [ $# -lt 1 ]; then
    echo "usage: $0 OUT [RUN ...]"
    exit 1
fi
out=$1
shift
files=${SRAM_READ_FILES:-tests/checkers/sram_read.f}
period=${SRAM_READ_PERIOD_NS:-0.941}

# Expect one checker in each of the lanes' 36 macros and the reorder buffer's 6
macros=42

# Take the bench's own list of runs unless runs are given
runs=()
if [ $# -gt 0 ]; then
    runs=("$@")
else
    if ! mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/lane.json"))["bench"]["plusargs"]))') \
            || [ ${#runs[@]} -eq 0 ]; then
        echo "sram-read-check: FAIL, no runs read from designs/lane.json"
        exit 1
    fi
fi

mkdir -p "$out"
summary="$out/summary.txt"
: > "$summary"
echo "sram-read-check: ${#runs[@]} runs from $files, logs in $out"

# Run each and judge it by its exit status, its verdict and the checkers' reports
passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$out/$name.log"
    start=$(date +%s.%N)
    $SRAM_READ_SIMULATE -f "$files" $run +period_ns="$period" > "$log" 2>&1
    status=$?
    seconds=$(python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.1f}')" "$start" "$(date +%s.%N)")

    reason=""
    reports=$(grep -c '^SRAM_READ_CHECK ' "$log")
    good=$(grep -cE '^SRAM_READ_CHECK \S+ [0-9]+ edges, [0-9]+ accesses, [1-9][0-9]* scrambled$' "$log")
    if [ "$status" -ne 0 ]; then
        reason="simulator exit status $status"
    elif grep -q '^BENCH FAIL' "$log"; then
        reason="BENCH FAIL"
    elif ! grep -q '^BENCH PASS' "$log"; then
        reason="no BENCH PASS line"
    elif [ "$reports" -ne "$macros" ]; then
        reason="$reports checker reports, expected $macros"
    elif [ "$good" -ne "$reports" ]; then
        reason="$((reports - good)) checker reports unparsed or with no scrambled word"
    fi

    if [ -z "$reason" ]; then
        passed=$((passed + 1))
        line="PASS $run ($seconds s, $reports checkers)"
    else
        failed=$((failed + 1))
        first=$(grep -m 1 -E '^(ERROR|BENCH FAIL)|error' "$log")
        line="FAIL $run ($seconds s): $reason${first:+, first report: $first}"
    fi
    echo "sram-read-check: $line"
    echo "$line" >> "$summary"
done

echo "sram-read-check: $passed passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
