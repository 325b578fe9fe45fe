#!/usr/bin/env bash
# ==============================================================================
# flat_timing.sh
# Flat timing and insertion delay in every mode
# ==============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

level=${FLAT_LEVEL:-eddy_pic}
modes=${FLAT_MODES:-func capture shift}
timer=${FLAT_TIMER:-tools/timer.sh}
out=${FLAT_OUT:-build/flat_timing/$level}
mkdir -p "$out"

if ! command -v "$timer" > /dev/null; then
    echo "FAIL: no $timer on the path"
    exit 1
fi

# One single-threaded timer per mode, all at once
declare -A pids
for mode in $modes; do
    FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_OUT=$out \
        timeout 3600 "$timer" scripts/flat_timing.tcl \
        > "$out/$mode.log" 2>&1 &
    pids[$mode]=$!
done

failed=0
for mode in $modes; do
    wait "${pids[$mode]}"
    status=$?
    echo "=== $level $mode (exit $status, log $out/$mode.log)"
    grep -E '^(mode|FAIL|Error|Warning: .*not found)|^[a-z]+ +(drivers|slow|fast|typ)|sinks of other' "$out/$mode.log"
    if [ "$status" -ne 0 ] || ! grep -q '^FLAT RESULT: PASS' "$out/$mode.log"; then
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "FLAT TIMING FAIL: $level"
    exit 1
fi
echo "FLAT TIMING PASS: $level"
