#!/bin/bash
# Timed register write runs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if [ $# -lt 2 ]; then
    echo "usage: $0 DESIGN.json BUILD [RUN ...]"
    exit 1
fi
description=$1
build=$2
shift 2
period=${TIMED_WRITES_PERIOD_NS:-0.941}

# Take the late write cases of the design's own vectors, named by its bench's cases folder
if ! variant=$(python3 - "$description" <<'PYTHON'
import json
import re
import sys
description = json.load(open(sys.argv[1]))
folders = {match.group(1) for line in description["bench"]["plusargs"]
           for match in re.finditer(r"\+cases=tests/cases/(\w*)/?(\s|$)", line)}
if len(folders) > 1:
    sys.exit(f"bench cases from {sorted(folders)}")
print(folders.pop() if folders else "")
PYTHON
); then
    echo "timed-writes: FAIL, no cases folder read from $description"
    exit 1
fi
late=tests/cases/late_writes/${variant:+$variant/}
taps=tests/cases/lane_taps/${variant:+$variant/}

# Runs, one line of plusargs each
# The ici_header case at three reg_clk phases, each late write case once, the
# window of a late seed write and a late ICI_COEF write at the same three phases,
# and both lane taps cases once.
# The ici_header case holds the metal ECO's rule for a 96's side taps, so it runs
# only on a design with the metal ECO's vectors.
runs=("$@")
if [ $# -eq 0 ]; then
    if [ "$variant" = metal ]; then
        runs+=(
            "+case=ici_header +cases=tests/cases/metal/"
            "+case=ici_header +cases=tests/cases/metal/ +reg_phase_ns=0.5"
            "+case=ici_header +cases=tests/cases/metal/ +reg_phase_ns=7.7"
        )
    else
        echo "timed-writes: ici_header not run, $(basename "$description" .json) is not a metal ECO design"
    fi
    runs+=(
        "+mode=late +case=busy_ici +cases=$late"
        "+mode=late +case=busy_seed +cases=$late"
        "+mode=late +case=full_ici +cases=$late"
        "+mode=late +case=full_seed +cases=$late"
        "+mode=window +case=full_seed +cases=$late"
        "+mode=window +case=full_seed +cases=$late +reg_phase_ns=0.5"
        "+mode=window +case=full_seed +cases=$late +reg_phase_ns=7.7"
        "+mode=window +case=full_ici +cases=$late"
        "+mode=window +case=full_ici +cases=$late +reg_phase_ns=0.5"
        "+mode=window +case=full_ici +cases=$late +reg_phase_ns=7.7"
        "+mode=gaps +case=lane_taps_high +cases=$taps"
        "+mode=gaps +case=lane_taps_low +cases=$taps"
    )
fi

# Take the design's sources and the bench's, less its own testbench, from the description
if ! mapfile -t design < <(python3 - "$description" <<'PYTHON'
import json
import sys
description = json.load(open(sys.argv[1]))
files = description["files"] + [name for name in description["bench"]["files"] if not name.startswith("tb/")]
for name in dict.fromkeys(files):
    print(name)
PYTHON
) || [ ${#design[@]} -eq 0 ]; then
    echo "timed-writes: FAIL, no sources read from $description"
    exit 1
fi
missing=0
for name in "${design[@]}"; do
    if [ ! -f "$name" ]; then
        echo "timed-writes: missing source $name"
        missing=1
    fi
done
if [ $missing -ne 0 ]; then
    echo "timed-writes: FAIL, sources missing (make metal-rtl or eco-rtl writes the patched copies)"
    exit 1
fi

# Build once
mkdir -p "$build"
echo "timed-writes: building $(basename "$description" .json) with ${#design[@]} sources in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module timed_write_tb -Mdir "$build/obj" \
        -o timed_write_tb "${design[@]}" tests/models/*.sv tests/timed_writes/timed_write_tb.sv \
        > "$build/build.log" 2>&1; then
    grep -m 20 "%Error" "$build/build.log"
    echo "timed-writes: build failed, see $build/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi

# Run each, judged by its exit status, its last line and any failure message
summary='^timed writes:\|^late write:\|^window: \(largest\|smallest\) lead\|^window: no step took\|^gaps:'
passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g' | tr '/' '_')
    log="$build/$name.log"
    start=$(date +%s.%N)
    "$build/obj/timed_write_tb" $run +period_ns="$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
        passed=$((passed + 1))
        printf 'PASS  %-70s %6.2f s  %s\n' "$name" "$seconds" "$(grep -h "$summary" "$log" | tail -n 2 | paste -sd ';' |
            sed 's/;window: /, /')"
    else
        failed=$((failed + 1))
        printf 'FAIL  %-70s %6.2f s  %s\n' "$name" "$seconds" "$(grep -m 1 'BENCH FAIL\|%Error' "$log")"
        grep -h "$summary" "$log" | tail -n 2 | sed 's/^/      /'
        grep -m 5 '^ERROR' "$log" | sed 's/^/      /'
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
