#!/usr/bin/env bash
# =============================================================================
# overload.sh
# r5_overload at the interface's fastest sample spacing
# =============================================================================
# Usage: scripts/overload.sh [--bad | --account] [--out DIR]
#
# Runs r5_overload at 8 cycles a sample, where the blocks come faster than a
# period runs. The run must pass with STATUS.overrun set and the blocks before
# the first replaced period bit-exact. --bad runs it twice on bad inputs, a
# case with one symbol of block 2 changed and the real rate of 16 cycles, and
# each must fail on its own check. --account runs r5_rate at 8 cycles with
# scripts/overload_probe.sv bound in, and every symbol sent must equal that of
# scripts/overload_replay.py, which gives the model only the periods that ran.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/overload
bad=0
account=0
while [ $# -gt 0 ]; do
  case "$1" in
    --bad)     bad=1; out=build/overload_bad ;;
    --account) account=1; out=build/overload_account ;;
    --out)     out=$2; shift ;;
    *)         echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

fail() { echo "FAIL overload: $*"; exit 1; }

case_dir=tests/cases/r5_overload
for file in "$case_dir/params.hex" "$case_dir/symbols.hex" tb/run_bench.sh model/gen_cases.py; do
  [ -e "$file" ] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out"

# Blocks from the one before the first replaced period on are not compared
cut=$(python3 -c 'import sys; sys.path.insert(0, "model"); import gen_cases as g
print(g.CASES["r5_overload"]().overload_block)') || fail "generator not read"
good="+test=r5_overload +spacing=8 +overload_block=$cut"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

if [ $account -eq 1 ]; then
  tb/run_bench.sh --out "$out" --jobs "${JOBS:-2}" --check scripts/overload_probe.sv \
    --plusargs "+test=r5_rate +spacing=8 +max_errors=100000" > "$out/bench.log" 2>&1 || true
  log=$out/run.test=r5_rate,spacing=8,max_errors=100000.log
  [ -e "$log" ] || { tail -5 "$out/bench.log"; fail "no log $log"; }
  grep -m1 '^STATUS ' "$log" || fail "no STATUS read in $log"
  grep '^PROBE pass \|^PROBE due \|^PROBE period ' "$log"
  python3 scripts/overload_replay.py "$log" tests/cases/r5_rate || fail "replay"
  exit 0
fi

if [ $bad -eq 0 ]; then
  tb/run_bench.sh --out "$out" --jobs "${JOBS:-2}" --plusargs "$good" > "$out/bench.log" 2>&1 \
    || { tail -5 "$out/bench.log"; fail "bench run"; }
  log=$out/run.test=r5_overload,spacing=8,overload_block=$cut.log
  grep -q '^BENCH PASS' "$log" || fail "no BENCH PASS in $log"
  grep -m1 '^STATUS ' "$log"
  grep -m1 'not compared' "$log"
  echo "overload: PASS"
  exit 0
fi

# One symbol of block 2, the last one compared, is off by one
mkdir -p "$out/cases"
cp -r "$case_dir" "$out/cases/"
python3 - "$out/cases/r5_overload/symbols.hex" <<'PY' || fail "bad case not written"
import sys
path = sys.argv[1]
words = [int(line, 16) for line in open(path)]
index = max(n for n, word in enumerate(words) if word >> 25 == 2)
words[index] = (words[index] & 0xFFFF0000) | ((words[index] + 1) & 0xFFFF)
open(path, "w").write("".join("%08x\n" % word for word in words))
PY

tb/run_bench.sh --out "$out" --jobs "${JOBS:-2}" \
  --plusargs "$good +cases=$out/cases" \
  --plusargs "+test=r5_overload +spacing=16 +overload_block=$cut" > "$out/bench.log" 2>&1 || true

status=0
for run in "spacing=8,overload_block=$cut,cases=${out//\//_}_cases:symbol of user" \
           "spacing=16,overload_block=$cut:STATUS.overrun is clear"; do
  log=$out/run.test=r5_overload,${run%%:*}.log
  want=${run#*:}
  [ -e "$log" ] || { echo "FAIL bad: no log $log"; status=1; continue; }
  line=$(grep -m1 'BENCH FAIL' "$log" || true)
  if [ -z "$line" ]; then
    echo "FAIL bad: $log passed the bench"; status=1
  elif [[ "$line" != *"$want"* ]]; then
    echo "FAIL bad: $log failed for another reason: $line"; status=1
  else
    echo "${run%%:*}: $line"
  fi
done
[ $status -eq 0 ] || fail "a bad input was not caught"
echo "overload bad: PASS, both bad inputs fail the bench"
