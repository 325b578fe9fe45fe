#!/usr/bin/env bash
# ==============================================================================
# slew_report.sh
# Slews and timing correlation of both released layouts
# ==============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

build=${SLEW_BUILD:-build}
out=${SLEW_OUT:-build/slew_report}
timer=${SLEW_TIMER:-tools/timer.sh}
open_timer=${SLEW_OPEN_TIMER:-openroad}
jobs=${SLEW_JOBS:-3}
factors=${SLEW_FACTORS:-1.04 1.06 1.08 1.10 1.12 1.12r2}
engine_run=${SLEW_ENGINE_RUN:-eddy_engine}
top_run=${SLEW_TOP_RUN:-eddy_pic.extra}
levels="eddy_engine eddy_pic"
corners="slow_1p08V_125C fast_1p32V_m40C"

for tool in "$timer" "$open_timer" python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: no $tool on the path"
        exit 1
    fi
done
for level in $levels; do
    if [ ! -s "$build/$level/final.spef" ]; then
        echo "FAIL: missing or empty input $build/$level/final.spef"
        exit 1
    fi
done
mkdir -p "$out/logs" "$out/spef"

# ------------------------------------------------------------------------------
# Scaled copies of the layout tool's extraction
# ------------------------------------------------------------------------------

# Each copy has only the header's units changed, which both timers apply to
# every value in the file, as sign-off scales its own slow file by 1.12. A
# factor such as 1.12r2 also doubles the resistance.
for level in $levels; do
    for factor in 1.12 $factors; do
        scaled=$out/spef/$level.x$factor.spef
        [ -s "$scaled" ] && continue
        capacitance=${factor%%r*}
        resistance=1
        [[ $factor == *r* ]] && resistance=${factor#*r}
        sed -e "1,20 s/^\*C_UNIT 1 PF\$/*C_UNIT $capacitance PF/" \
            -e "1,20 s/^\*R_UNIT 1 OHM\$/*R_UNIT $resistance OHM/" "$build/$level/final.spef" > "$scaled"
        if ! head -20 "$scaled" | grep -q "^\*C_UNIT $capacitance PF\$" ||
           ! head -20 "$scaled" | grep -q "^\*R_UNIT $resistance OHM\$"; then
            echo "FAIL: no units to scale in $build/$level/final.spef"
            exit 1
        fi
    done
done

# ------------------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------------------

# Each entry: name, level, corner, reports, parasitics (- for the view's
# own) and timer. The layout_rc sessions are sign-off's view on the layout
# tool's extraction, the layout_x sessions the layout tool's on a scaled copy.
sessions=()
for level in $levels; do
    for corner in $corners; do
        sessions+=("signoff $level $corner nets,paths - $open_timer")
        sessions+=("layout $level $corner paths - $timer")
    done
    sessions+=("layout_rc $level slow_1p08V_125C paths $build/$level/final.spef $open_timer")
    sessions+=("layout_rc112 $level slow_1p08V_125C paths $out/spef/$level.x1.12.spef $open_timer")
    for factor in $factors; do
        sessions+=("layout_x$factor $level slow_1p08V_125C paths $out/spef/$level.x$factor.spef $timer")
    done
done

run_session() {
    local name=$1 level=$2 corner=$3 reports=$4 spef=$5 tool=$6
    local view=$name
    case $name in
        layout_x*) view=layout ;;
        layout_rc*) view=signoff ;;
    esac
    local folder=$out/$name/$level/$corner
    local log=$out/logs/$name.$level.$corner.log
    mkdir -p "$folder"
    if [ "$spef" != "-" ]; then export SLEW_SPEF=$spef; else unset SLEW_SPEF; fi
    local run=$engine_run
    [ "$level" = eddy_pic ] && run=$top_run
    SLEW_SIGNOFF_RUN=$run SLEW_LEVEL=$level SLEW_VIEW=$view SLEW_CORNER=$corner SLEW_REPORTS=${reports//,/ } SLEW_OUT=$folder \
        timeout 3600 "$tool" scripts/slew_report.tcl > "$log" 2>&1 < /dev/null
    local status=$?
    if [ "$status" -ne 0 ] || ! grep -q '^SLEW REPORT DONE' "$log"; then
        echo "FAIL: $name $level $corner (exit $status, log $log)"
        grep -E '^(FAIL|Error)' "$log"
        return 1
    fi
    grep -E "^(eddy_|nets:|annotation:)" "$log" | sed "s/^/$name: /"
}

failed=0
running=0
for session in "${sessions[@]}"; do
    if [ "$running" -ge "$jobs" ]; then
        wait -n || failed=1
        running=$((running - 1))
    fi
    # shellcheck disable=SC2086
    run_session $session &
    running=$((running + 1))
done
while [ "$running" -gt 0 ]; do
    wait -n || failed=1
    running=$((running - 1))
done
rm -f "$out"/spef/*.spef
if [ "$failed" -ne 0 ]; then
    echo "SLEW REPORT FAIL"
    exit 1
fi

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

if ! SLEW_FACTORS="$factors" SLEW_ENGINE_RUN=$engine_run SLEW_TOP_RUN=$top_run python3 scripts/slew_summary.py "$out" "$build" > "$out/summary.txt"; then
    tail -3 "$out/summary.txt"
    echo "SLEW REPORT FAIL"
    exit 1
fi
cat "$out/summary.txt"
echo "SLEW REPORT DONE: $out/summary.txt"
