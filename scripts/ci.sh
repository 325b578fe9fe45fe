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
cores=${CI_CORES:-$(nproc)}
begin=$SECONDS

# ------------------------------------------------------------------------------
# Core shares
# ------------------------------------------------------------------------------

# The top's mutant draw is the longest step by far, so its sign-off takes two
# thirds of the cores and the engine's a quarter. The flow and every other
# step share what is left, and take the cores that the others free as they end.
top_cores=$((cores * 2 / 3))
engine_cores=$(((cores + 2) / 4))
flow_cores=$((cores - top_cores - engine_cores))
[ "$top_cores" -ge 1 ] || top_cores=1
[ "$engine_cores" -ge 1 ] || engine_cores=1
[ "$flow_cores" -ge 1 ] || flow_cores=1

# ------------------------------------------------------------------------------
# Core pool
# ------------------------------------------------------------------------------

# One byte in the pipe per free core. A step takes its cores under the lock,
# so two steps never each hold part of what both wait for.
pool=$out/pool
command -v flock >/dev/null || { echo "ci: flock is missing"; exit 1; }
rm -f "$pool" "$out"/*.status
mkfifo "$pool" || exit 1
exec 8<>"$pool"
printf "%${cores}s" "" | tr ' ' x >&8

take() {
  local count=$1 token byte
  [ "$count" -le "$cores" ] || count=$cores
  {
    flock 9
    for ((token = 0; token < count; token++)); do read -r -N 1 -u 8 byte; done
  } 9>"$out/pool.lock"
}

give() {
  local count=$1
  [ "$count" -le "$cores" ] || count=$cores
  printf "%${count}s" "" | tr ' ' x >&8
}

# ------------------------------------------------------------------------------
# Step runner
# ------------------------------------------------------------------------------

# A count of 0 runs on cores that the caller already holds
run() {
  local name=$1 count=$2
  shift 2
  [ "$count" -eq 0 ] || take "$count"
  local start=$SECONDS
  local status=0
  echo "=== $name: $* (at $((start - begin)) s)"
  "$@" >"$out/$name.log" 2>&1 8>&- || status=1
  [ "$count" -eq 0 ] || give "$count"
  echo "$status $((SECONDS - start))" >"$out/$name.status"
  echo "=== $name: ended at $((SECONDS - begin)) s"
}

# Takes the cores before it returns, so steps start in the order launched
launch() {
  local name=$1 count=$2
  shift 2
  take "$count"
  (
    run "$name" 0 "$@"
    give "$count"
  ) &
}

report() {
  local name=$1 status=1 seconds=0
  local log="$out/$name.log"
  read -r status seconds <"$out/$name.status" 2>/dev/null || echo "=== $name: no status"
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

# Reported in this order, whatever the order they run in
steps=(model_tests cases_current reset_xcheck reset_xcheck_bad
       gate_checks gate_checks_bad strobe_probe crossing_probe crossing_probe_bad crossing_cut
       crossing_cut_bad reset_cuts reset_cuts_bad pass_end_stall
       pass_end_stall_bad strobe_probe_bad state_probe state_probe_bad engine_gate_checks
       engine_gate_checks_bad overload_rate overload_return overload_reset overload_bad
       frame_wrap signoff_engine signoff_top flow_engine early_engine synth_top early_top)

# ------------------------------------------------------------------------------
# Sign-off: lock, design and bench at both levels
# ------------------------------------------------------------------------------

launch signoff_top    "$top_cores"    signoff run signoff/eddy_pic.toml    --only "$only" -j "$top_cores"    --out "$out/signoff_top"
launch signoff_engine "$engine_cores" signoff run signoff/eddy_engine.toml --only "$only" -j "$engine_cores" --out "$out/signoff_engine"

# ------------------------------------------------------------------------------
# Flow through global placement of the engine, equivalence, targets, and the
# early sign-off of constraints on every level
# ------------------------------------------------------------------------------

# The top's synthesis reads the engine's abstract, which the same build folder
# makes, so the flow steps run in order on cores held from first to last
take "$flow_cores"
(
  run flow_engine  0 env THREADS="$flow_cores" make ci-flow
  run early_engine 0 signoff run signoff/eddy_engine.toml --early build/eddy_engine/placed.def -j "$flow_cores" --out "$out/early_engine"
  run synth_top    0 env THREADS="$flow_cores" make synth-top
  run early_top    0 signoff run signoff/eddy_pic.toml    --early build/eddy_pic/synth.v      -j "$flow_cores" --out "$out/early_top"
  give "$flow_cores"
) &

# ------------------------------------------------------------------------------
# Steps of one core each
# ------------------------------------------------------------------------------

# The short steps go first and the probes follow, longest first, so that no
# long probe starts last.
(
  launch model_tests            1 python3 -m pytest -q model
  launch cases_current          1 scripts/check_cases.sh "$out/cases"
  launch reset_xcheck           1 scripts/reset_xcheck.sh good
  launch reset_xcheck_bad       1 scripts/reset_xcheck.sh bad
  launch gate_checks            1 tb/run_gate_checks.sh --good --jobs 1
  launch crossing_cut           1 env JOBS=1 scripts/crossing_cut.sh
  launch crossing_cut_bad       1 env JOBS=1 scripts/crossing_cut.sh --bad
  launch strobe_probe           1 env JOBS=1 scripts/strobe_probe.sh
  launch pass_end_stall         1 env JOBS=1 scripts/pass_end_stall.sh
  launch strobe_probe_bad       1 env JOBS=1 scripts/strobe_probe.sh --bad
  launch state_probe            1 env JOBS=1 scripts/state_probe.sh
  launch pass_end_stall_bad     1 env JOBS=1 scripts/pass_end_stall.sh --bad
  launch gate_checks_bad        1 tb/run_gate_checks.sh --bad --jobs 1
  launch state_probe_bad        1 env JOBS=1 scripts/state_probe.sh --bad
  launch crossing_probe         1 env JOBS=1 scripts/crossing_probe.sh
  launch crossing_probe_bad     1 env JOBS=1 scripts/crossing_probe.sh --bad
  launch reset_cuts             1 scripts/reset_cuts.sh --jobs 1
  launch reset_cuts_bad         1 scripts/reset_cuts.sh --jobs 1 --bad
  launch engine_gate_checks     1 env JOBS=1 tb/run_engine_tb.sh
  launch engine_gate_checks_bad 1 env JOBS=1 tb/run_engine_tb.sh --bad
  launch overload_rate          1 scripts/overload.sh --jobs 1 rate
  launch overload_return        1 scripts/overload.sh --jobs 1 return
  launch overload_reset         1 scripts/overload.sh --jobs 1 reset
  launch overload_bad           1 scripts/overload.sh --jobs 1 --bad
  launch frame_wrap             1 scripts/frame_wrap.sh --jobs 1
  wait

  # Each build leaves 150 MB of precompiled headers that nothing reads again.
  # The sign-off builds under build/ci are left alone, as they may still be
  # compiling.
  find build -path "$out" -prune -o -path '*/obj/*.gch' -print0 | xargs -0 -r rm -f
) &

wait
exec 8>&-
rm -f "$pool" "$out/pool.lock"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

echo
echo "=== all steps: $((SECONDS - begin)) s on $cores cores (top $top_cores, engine $engine_cores, flow $flow_cores)"
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do report "$name"; done

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
