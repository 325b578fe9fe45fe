#!/usr/bin/env bash
# ==============================================================================
# check_handoff.sh
# Read-back of the hand-off views of both levels
# ==============================================================================
# Usage: scripts/check_handoff.sh [good|bad]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

mode=${1:-good}
views=${HANDOFF_DIR:-build/handoff}
timer=${CHECK_TIMER:-tools/timer.sh}
jobs=${CHECK_JOBS:-4}
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
compare_corners="slow_1p08V_125C fast_1p32V_m40C"
modes="func capture shift"
python=${PYTHON_EXE:-python3}
helper="env PYTHONDONTWRITEBYTECODE=1 $python scripts/handoff_check.py"
layer_map=${HANDOFF_LAYER_MAP:-${FLOW_HOME:-}/platforms/ihp-sg13g2/sg13g2.map}

for tool in "$timer" sta "$python"; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: no $tool on the path"
    exit 1
  fi
done
if [ ! -d "$views" ]; then
  echo "FAIL: no hand-off folder $views"
  exit 1
fi

# ------------------------------------------------------------------------------
# Damaged copies
# ------------------------------------------------------------------------------

# The bad run reads copies with one pin taken out of the top's LEF, one loaded
# net taken out of the engine's slow parasitics, one unknown pin in the top's
# capture constraints, one pin of the engine's LEF moved off its metal and one
# TopMetal1 patch in the engine's GDS that its LEF does not show. Each copy is
# entered in the manifest so that only the read-back can find it, and the run
# passes only if the check fails on all five.
if [ "$mode" = bad ]; then
  bad=${HANDOFF_BAD_DIR:-build/handoff_bad}
  rm -rf "$bad"
  $helper damage "$views" "$bad" --map "$layer_map" || { echo "FAIL bad: the views could not be damaged"; exit 1; }
  views=$bad
elif [ "$mode" != good ]; then
  echo "usage: $0 [good|bad]"
  exit 2
fi

out=$views/check
rm -rf "$out"
mkdir -p "$out"
export HANDOFF_DIR=$views CHECK_OUT=$out
start=$SECONDS
failed=0

# Each step's output is kept in check.txt as well
step() {
  "$@" 2>&1 | tee -a "$out/check.txt"
  return "${PIPESTATUS[0]}"
}

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

step echo "=== files"
step $helper files "$views" || failed=1

# ------------------------------------------------------------------------------
# Timer sessions
# ------------------------------------------------------------------------------

step $helper compare-inputs --sdc "$views/eddy_pic/eddy_pic.func.sdc" --netlist "$views/eddy_pic/eddy_pic.v" \
    --compare-sdc "$out/compare.sdc" --wrapper "$out/model_wrapper.v" \
    || failed=1

# One line a session: log name, tool and settings. Constraints and parasitics
# are read by both the layout tool and the open timer.
{
  echo "load timer CHECK_STEP=load"
  echo "liberty_sta sta CHECK_STEP=liberty"
  for tool in timer sta; do
    for level in eddy_engine eddy_pic; do
      for m in $modes; do echo "sdc_${level}_${m}_$tool $tool CHECK_STEP=sdc CHECK_LEVEL=$level CHECK_MODE=$m"; done
      for c in $corners; do echo "spef_${level}_${c}_$tool $tool CHECK_STEP=spef CHECK_LEVEL=$level CHECK_CORNER=$c"; done
    done
  done
  for c in $compare_corners; do
    echo "flat_$c timer CHECK_STEP=flat CHECK_CORNER=$c CHECK_COMPARE_SDC=$out/compare.sdc"
    echo "model_$c timer CHECK_STEP=model CHECK_CORNER=$c CHECK_COMPARE_SDC=$out/compare.sdc CHECK_WRAPPER=$out/model_wrapper.v"
  done
} > "$out/sessions.txt"

run_session() {
  local name=$1 tool=$2
  shift 2
  local command=$timer
  [ "$tool" = sta ] && command="sta -no_init -no_splash -exit"
  local begun=$SECONDS
  env "$@" timeout 1800 $command scripts/handoff_check.tcl > "$out/$name.log" 2>&1
  echo "session $name: exit $?, $((SECONDS - begun)) s" >> "$out/$name.log"
}
export -f run_session
export out timer
xargs -P "$jobs" -L 1 bash -c 'run_session "$@"' _ < "$out/sessions.txt"

step echo "=== layout"
step $helper layout "$views" --log "$out/load.log" || failed=1

step echo "=== pins and metal"
step timeout 900 $helper abstract "$views" --map "$layer_map" || failed=1

step echo "=== sessions"
while read -r name _; do
  if [ ! -s "$out/$name.log" ]; then
    step echo "FAULT $name: no log"
    failed=1
  elif ! grep -q "^session $name: exit 0, " "$out/$name.log"; then
    step echo "FAULT $name: $(tail -1 "$out/$name.log")"
    failed=1
  fi
done < "$out/sessions.txt"
step $helper logs "$out"/*.log || failed=1

step echo "=== model against flat"
step $helper compare "$out" --corners $compare_corners || failed=1

elapsed=$((SECONDS - start))
if [ "$mode" = good ]; then
  if [ $failed -eq 0 ]; then
    echo "hand-off read-back good: PASS ($elapsed s)"
    exit 0
  fi
  echo "hand-off read-back good: FAIL ($elapsed s)"
  exit 1
fi

# The damaged copies pass only by failing on each of the five faults
missed=0
for fault in "eddy_pic: LEF and netlist ports differ, LEF only \[\], netlist only \['sym_valid'\]" \
             "eddy_engine slow_1p08V_125C: [1-9][0-9]* drivers unannotated" \
             "while reading sdc eddy_pic capture: .*no_such_register" \
             "eddy_engine Metal3: pin bank_req_addr\[0\] at .* has no label bank_req_addr\[0\] on it" \
             "eddy_engine TopMetal1: metal outside the LEF's pins and obstructions"; do
  if ! grep -q "^FAULT .*$fault" "$out/check.txt"; then
    echo "unseen: $fault"
    missed=1
  fi
done
if [ $failed -eq 1 ] && [ $missed -eq 0 ]; then
  echo "hand-off read-back bad: PASS, the damaged LEFs, GDS, SPEF and SDC each failed ($elapsed s)"
  exit 0
fi
echo "hand-off read-back bad: FAIL, a damaged view went unseen ($elapsed s)"
exit 1
