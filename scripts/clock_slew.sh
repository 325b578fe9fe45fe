#!/usr/bin/env bash
# ==============================================================================
# clock_slew.sh
# Clock-tree slews of both final layouts
# ==============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

build=${CLOCK_SLEW_BUILD:-build}
out=${CLOCK_SLEW_OUT:-build/clock_slew}
timer=${CLOCK_SLEW_TIMER:-tools/timer.sh}
jobs=${CLOCK_SLEW_JOBS:-4}
limit=${CLOCK_SLEW_LIMIT:-0.25}
engine_run=${CLOCK_SLEW_ENGINE_RUN:-$build/signoff/eddy_engine}
top_run=${CLOCK_SLEW_TOP_RUN:-$build/signoff/eddy_pic}
levels=${CLOCK_SLEW_LEVELS:-eddy_engine eddy_pic}
modes="func capture shift"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"

if ! command -v "$timer" > /dev/null; then
    echo "FAIL: no $timer on the path"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out/logs"

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# One session for each level, mode and corner. Exit 3 means it read every
# pin and found some over the limit; anything else but 0 is a failure to read.
run_session() {
    local level=$1 mode=$2 corner=$3 run=$4
    local log=$out/logs/$level.$mode.$corner.log
    CLOCK_SLEW_LEVEL=$level CLOCK_SLEW_MODE=$mode CLOCK_SLEW_CORNER=$corner CLOCK_SLEW_RUN=$run \
    CLOCK_SLEW_DB=$build/$level/final.odb CLOCK_SLEW_LIMIT=$limit CLOCK_SLEW_OUT=$out/$level/$mode/$corner \
        timeout 1800 "$timer" scripts/clock_slew.tcl > "$log" 2>&1 < /dev/null
    local status=$?
    if ! grep -q "^CLOCK SLEW DONE: $level $mode $corner\$" "$log" || [[ $status -ne 0 && $status -ne 3 ]]; then
        echo "FAIL: $level $mode $corner not measured (exit $status, log $log)"
        grep -E '^(FAIL|Error)' "$log"
        return 1
    fi
    return $status
}

failed=0
over=0
running=0
finish_one() {
    wait -n
    case $? in
        0) ;;
        3) over=1 ;;
        *) failed=1 ;;
    esac
    running=$((running - 1))
}
for level in $levels; do
    run=$engine_run
    [ "$level" = eddy_pic ] && run=$top_run
    for mode in $modes; do
        for corner in $corners; do
            [ "$running" -ge "$jobs" ] && finish_one
            run_session "$level" "$mode" "$corner" "$run" &
            running=$((running + 1))
        done
    done
done
while [ "$running" -gt 0 ]; do finish_one; done

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

{
    printf "%-12s %-8s %-16s %-9s %6s %7s %s\n" level mode corner kind pins worst pin
    cat "$out"/logs/*.log | grep '^CLOCK_SLEW ' | cut -d' ' -f2- | sort
    echo
    cat "$out"/logs/*.log | grep '^OVER ' | sort -k6,6gr
} > "$out/summary.txt"
cat "$out/summary.txt"

if [ "$failed" -ne 0 ]; then
    echo "CLOCK SLEW FAIL: some sessions did not read every clock pin"
    exit 1
fi
if [ "$over" -ne 0 ]; then
    echo "CLOCK SLEW FAIL: $(grep -c '^OVER ' "$out/summary.txt") clock pins over $limit ns"
    exit 1
fi
echo "CLOCK SLEW PASS: every clock pin at most $limit ns, $out/summary.txt"
