#!/usr/bin/env bash
# =============================================================================
# frame_wrap.sh
# Engine run past the block count's wrap
# =============================================================================
# Usage: scripts/frame_wrap.sh [--rtl DIR] [--out DIR] [--jobs N] [--timeout SECONDS] [--max-errors N]
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

rtl=rtl
out=build/frame_wrap
jobs=${JOBS:-1}
limit=1800
max_errors=20
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)        rtl=$2; shift ;;
    --out)        out=$2; shift ;;
    --jobs)       jobs=$2; shift ;;
    --timeout)    limit=$2; shift ;;
    --max-errors) max_errors=$2; shift ;;
    -h|--help)    sed -n 6p "$0"; exit 0 ;;
    *)            echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

fail() { echo "FAIL frame_wrap: $*"; exit 1; }

[ -d "$rtl" ] || fail "no RTL folder $rtl"
rtl=$(cd "$rtl" && pwd)
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
begin=$SECONDS

# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------

python3 model/gen_cases.py --out "$out/vectors" frame_wrap > "$out/vectors.log" 2>&1 \
  || { tail -5 "$out/vectors.log"; fail "vectors not written"; }
vectors=$out/vectors/frame_wrap/engine0
for name in events.hex symbols.hex; do
  [ -s "$vectors/$name" ] || fail "no $name in $vectors"
done

# Pass events start with hex digit 3. Period 4,106 is pass 8,212.
passes=$(grep -c '^3' "$vectors/events.hex")
symbols=$(grep -c . "$vectors/symbols.hex")
[ "$passes" -ge 8216 ] || fail "$passes passes in the vectors, too few to pass block 4,106"
echo "vectors: $passes passes, $symbols symbols ($((SECONDS - begin)) s)"

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

sources=$out/engine_tb.f
while read -r line; do
  case "$line" in
    rtl/*) file=$rtl/${line#rtl/}
           [ -f "$file" ] || fail "no $file"
           echo "$file" ;;
    tb/*)  echo "$root/$line" ;;
    *)     echo "$line" ;;
  esac
done < tb/engine_tb.f > "$sources"

hook=${BENCH_SIM_HOOK:-tools/bench_sim.sh}
[ -x "$hook" ] || fail "$hook is missing: the simulator's hook is not installed"
start=$SECONDS
THREADS=$jobs timeout "$limit" "$hook" "$sources" engine_tb +case="$vectors" +seed=1 +stall=25 \
  +max_errors="$max_errors" > "$out/run.log" 2>&1
status=$?
echo "run: $((SECONDS - start)) s, exit $status"
[ $status -ne 124 ] || fail "no verdict within $limit s"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

verdict=$(grep -m1 '^PASS [0-9]* passes' "$out/run.log")
if grep -q '^FAIL' "$out/run.log" || [ -z "$verdict" ]; then
  grep -m5 '^FAIL' "$out/run.log" || tail -5 "$out/run.log"
  grep -m1 '^FAIL symbol' "$out/run.log" | sed 's/^FAIL/first symbol mismatch:/'
  fail "see $out/run.log"
fi
[ "$verdict" = "PASS $passes passes, $symbols symbols${verdict##*symbols}" ] \
  || fail "the run ended with \"$verdict\", expected $passes passes and $symbols symbols"
[ $status -eq 0 ] || fail "simulator exit $status"

# The vectors take about 700 MB and are written again by every run
rm -rf "$out/vectors"
echo "frame_wrap: PASS, $verdict, $((SECONDS - begin)) s in all"
