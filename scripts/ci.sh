#!/usr/bin/env bash
# ==============================================================================
# ci.sh
# Integration checks run on every landing
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
only=${CI_SIGNOFF_ONLY:-lock,design,bench,coverage,mutants}
cores=${CI_CORES:-14}
passed=0
failed=0
failures=()

# ------------------------------------------------------------------------------
# Step runner
# ------------------------------------------------------------------------------
report() {
  local name=$1 status=$2 seconds=$3
  local log="$out/$name.log"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($seconds s), last lines of $log:"
    tail -n 30 "$log"
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  local status=0
  echo "=== $name: $*"
  "$@" >"$out/$name.log" 2>&1 || status=1
  report "$name" "$status" $((SECONDS - start))
}

# A group's steps run in the background, at most one a core, and are
# reported in the order they were started once all have ended
group=()

launch() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$cores" ]; do wait -n || true; done
  rm -f "$out/$name.status"
  echo "=== $name: $*"
  (
    start=$SECONDS
    status=0
    "$@" >"$out/$name.log" 2>&1 || status=1
    echo "$status $((SECONDS - start))" > "$out/$name.status"
  ) &
  group+=("$name")
}

collect() {
  local name status seconds
  wait
  for name in "${group[@]}"; do
    status=1
    seconds=0
    read -r status seconds < "$out/$name.status" 2>/dev/null || echo "=== $name: no status"
    report "$name" "$status" "$seconds"
  done
  group=()
}

# ------------------------------------------------------------------------------
# Model and generated cases
# ------------------------------------------------------------------------------
step model_tests   python3 -m pytest -q model
step cases_current scripts/check_cases.sh "$out/cases"

# ------------------------------------------------------------------------------
# Four-state reset check, and its deliberate miss
# ------------------------------------------------------------------------------
step reset_xcheck     scripts/reset_xcheck.sh good
step reset_xcheck_bad scripts/reset_xcheck.sh bad

# ------------------------------------------------------------------------------
# Checks inside the design, each on one core, and their deliberate misses
# ------------------------------------------------------------------------------
start=$SECONDS
launch gate_checks            tb/run_gate_checks.sh --good --jobs 1
launch gate_checks_bad        tb/run_gate_checks.sh --bad --jobs 1
launch strobe_probe           env JOBS=1 scripts/strobe_probe.sh
launch crossing_probe         env JOBS=1 scripts/crossing_probe.sh
launch crossing_probe_bad     env JOBS=1 scripts/crossing_probe.sh --bad
launch pass_end_stall         env JOBS=1 scripts/pass_end_stall.sh
launch pass_end_stall_bad     env JOBS=1 scripts/pass_end_stall.sh --bad
launch strobe_probe_bad       env JOBS=1 scripts/strobe_probe.sh --bad
launch state_probe            env JOBS=1 scripts/state_probe.sh
launch state_probe_bad        env JOBS=1 scripts/state_probe.sh --bad
launch engine_gate_checks     env JOBS=1 tb/run_engine_tb.sh
launch engine_gate_checks_bad env JOBS=1 tb/run_engine_tb.sh --bad
launch overload               env JOBS=1 scripts/overload.sh
launch overload_bad           env JOBS=1 scripts/overload.sh --bad
collect
echo "=== checks inside the design: $((SECONDS - start)) s on $cores cores"

# Each build leaves 150 MB of precompiled headers that nothing reads again
find build -path '*/obj/*.gch' -delete

# ------------------------------------------------------------------------------
# Sign-off: lock, design and bench at both levels
# ------------------------------------------------------------------------------
step signoff_engine signoff run signoff/eddy_engine.toml --only "$only" -j "$cores" --out "$out/signoff_engine"
step signoff_top    signoff run signoff/eddy_pic.toml    --only "$only" -j "$cores" --out "$out/signoff_top"

# ------------------------------------------------------------------------------
# Flow through global placement of the engine, equivalence, targets
# ------------------------------------------------------------------------------
step flow_engine make ci-flow

# ------------------------------------------------------------------------------
# Early sign-off of constraints on every level
# ------------------------------------------------------------------------------
step early_engine signoff run signoff/eddy_engine.toml --early build/eddy_engine/placed.def -j "$cores" --out "$out/early_engine"
step synth_top    make synth-top
step early_top    signoff run signoff/eddy_pic.toml    --early build/eddy_pic/synth.v      -j "$cores" --out "$out/early_top"

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
