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
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log"
  fi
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
