#!/usr/bin/env bash
# =============================================================================
# run_gate_checks.sh
# Top-level testbench with the pass clock gate checks bound in
# =============================================================================
#
# Usage: tb/run_gate_checks.sh [--good | --bad] [--design FILE] [--out DIR] [--jobs N] [RUN ...]
#
# --good runs only the bench runs with the checks bound in, and --bad only
# the copy with a deliberate miss. Without either, both run.

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/gate_checks
args=()
jobs=()
part=both

while [ $# -gt 0 ]; do
  case "$1" in
    --good)           part=good ;;
    --bad)            part=bad ;;
    --out)            out=$2; shift ;;
    --jobs)           args+=("$1" "$2"); jobs=("$1" "$2"); shift ;;
    --design)         args+=("$1" "$2"); shift ;;
    *)                args+=("$1") ;;
  esac
  shift
done

fail() { echo "FAIL gate checks: $*"; exit 1; }

[ -f tb/top_gate_checks.sv ] || fail "missing tb/top_gate_checks.sv"

# -----------------------------------------------------------------------------
# Bench runs
# -----------------------------------------------------------------------------

good_runs() {
  status=0
  tb/run_bench.sh --out "$out" --check tb/top_gate_checks.sv "${args[@]}" || status=1

  # A check's message fails the run in either simulator, and a run without
  # one must show all eleven groups, or the checks were not bound
  shopt -s nullglob
  logs=("$out"/run.*.log)
  [ ${#logs[@]} -gt 0 ] || fail "no run logs in $out"
  for log in "${logs[@]}"; do
    if grep -q "GATE [a-z_0-9 ]*: " "$log"; then
      grep -m3 "GATE [a-z_0-9 ]*: " "$log"
      status=1
      continue
    fi
    groups=$(grep -c "^FIGURE gate_[a-z0-9_]*_closed_cycles [0-9]*$" "$log" || true)
    [ "$groups" -eq 11 ] || fail "$log shows $groups of 11 gate groups"
  done

  grep -h "^FIGURE gate_" "$out"/run.*workload*.log || true
  [ $status -eq 0 ] || fail "a run failed, see $out/summary.txt"
  echo "gate checks: all runs pass"
}

# -----------------------------------------------------------------------------
# Bad copy
# -----------------------------------------------------------------------------

# The residual update's gate loses the pass state, so it is closed when a
# pass starts, and the checks must fail the workload on it
bad_copy() {
  bad=$out/bad
  mkdir -p "$bad"
  sed 's/assign pass_enable = pass_busy | ~rst_n/assign pass_enable = ~rst_n/' rtl/top_resid.sv > "$bad/top_resid.sv"
  cmp -s rtl/top_resid.sv "$bad/top_resid.sv" && fail "the bad copy of rtl/top_resid.sv is unchanged"
  python3 - "$bad" <<'PY' || fail "design.json not read"
import json, pathlib, sys
bad = pathlib.Path(sys.argv[1])
top = json.load(open("design.json"))
top["files"] = [str(bad / "top_resid.sv") if f == "rtl/top_resid.sv" else f for f in top["files"]]
(bad / "design.json").write_text(json.dumps(top, indent=2) + "\n")
PY
  if tb/run_bench.sh --out "$bad/bench" "${jobs[@]}" --design "$bad/design.json" --check tb/top_gate_checks.sv workload > "$bad/bench.txt"; then
    fail "the checks passed a copy whose residual gate ignores the pass state"
  fi
  grep -q "GATE u_resid: the group loads while the gate is closed" "$bad"/bench/run.*workload*.log \
    || fail "the bad copy failed without the residual gate's message"
  echo "gate checks: the bad copy fails with $(grep -m1 -o 'GATE u_resid: [^"]*' "$bad"/bench/run.*workload*.log)"
}

[ "$part" = bad ] || good_runs
[ "$part" = good ] || bad_copy
