#!/usr/bin/env bash
# =============================================================================
# reset_cuts.sh
# Resets at every phase across symbol words and transfers
# =============================================================================
# Usage: scripts/reset_cuts.sh [--rtl DIR | --bad] [--jobs N] [--out DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
mode=rtl
jobs=${JOBS:-2}
out=
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)  rtl=$2; mode=other; shift ;;
    --bad)  mode=bad ;;
    --jobs) jobs=$2; shift ;;
    --out)  out=$2; shift ;;
    *)      echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done
out=${out:-build/reset_cuts/$mode}

fail() { echo "FAIL reset cuts: $*"; exit 1; }

# Each cut takes its own phase of its clock's cycle. A symbol cut replays
# the case up to its first symbols, about 26,000 clk cycles, which is why
# these runs stand apart from the bench's own.
symbol_cuts=24
core_cuts=480
cfg_cuts=80
core_run="+test=reset_core +symbol_cuts=$symbol_cuts +core_cuts=$core_cuts"
cfg_run="+test=reset_cfg +cfg_cuts=$cfg_cuts"

[ -f "$rtl/eddy_pic.sv" ] || fail "no eddy_pic.sv in $rtl"
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
rtl=$(cd "$rtl" && pwd)

# -----------------------------------------------------------------------------
# Bad copy
# -----------------------------------------------------------------------------

# The core reset synchronizer takes its assertion at once again, so the
# symbol port clears at clk edge 1 of a core reset. The run stops at its
# first error.
if [ "$mode" = bad ]; then
  cp -r "$rtl" "$out/rtl"
  perl -0pi -e 's/eddy_reset_sync #\(\n    \.SYNC_ASSERT \(1\x27b1\)\n  \) u_core_reset/eddy_reset_sync u_core_reset/' \
    "$out/rtl/eddy_pic.sv"
  [ "$(diff "$rtl/eddy_pic.sv" "$out/rtl/eddy_pic.sv" | grep -c '^>')" -eq 1 ] \
    || fail "the bad copy of eddy_pic.sv is not as meant"
  rtl=$out/rtl
  core_run="$core_run +max_errors=1"
fi

# -----------------------------------------------------------------------------
# Build and runs
# -----------------------------------------------------------------------------

python3 - "$rtl" "$out/design.json" <<'EOF' || fail "design description not written"
import json, os, sys
rtl, path = sys.argv[1:]
top = json.load(open('design.json'))
top['files'] = [os.path.join(rtl, os.path.basename(f)) if f.startswith('rtl/') else f for f in top['files']]
missing = [f for f in top['files'] if not os.path.isfile(f)]
if missing:
    sys.exit('missing ' + ' '.join(missing))
json.dump(top, open(path, 'w'), indent=2)
EOF

runs=(--plusargs "$core_run")
[ "$mode" = bad ] || runs+=(--plusargs "$cfg_run")
start=$SECONDS
tb/run_bench.sh --design "$out/design.json" --out "$out/bench" --jobs "$jobs" "${runs[@]}" > "$out/bench.log" 2>&1
[ -x "$out/bench/obj/bench" ] || { tail -5 "$out/bench.log"; fail "bench build"; }
cat "$out/bench/summary.txt"
echo "bench build and runs: $((SECONDS - start)) s"

log_of() {
  echo "$out/bench/run.$(sed -e 's/^+//' -e 's/ +/,/g' -e 's|/|_|g' <<< "$1").log"
}
core_log=$(log_of "$core_run")
cfg_log=$(log_of "$cfg_run")

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if [ "$mode" = bad ]; then
  grep -q '^BENCH PASS' "$core_log" && fail "bad: the copy that clears the symbol port at clk edge 1 passed"
  grep -q '^core cuts: ' "$core_log" || fail "bad: the run failed before the symbol cuts, see $core_log"
  first=$(grep -m1 '^ERROR' "$core_log")
  grep -q 'after clk edge [12] of a core reset, where 0x[0-9a-f]* waited for sym_ready' <<< "$first" \
    || fail "bad: the first error is not an early clear of the symbol port: $first"
  echo "$first"
  echo "reset cuts bad: PASS, the symbol port cleared before clk edge 3 fails"
  exit 0
fi

status=0
for log in "$core_log" "$cfg_log"; do
  if ! grep -q '^BENCH PASS' "$log"; then
    grep '^ERROR' "$log" | head -5
    echo "FAIL $(basename "$log"): $(grep -m1 'BENCH FAIL\|%Error' "$log" || echo 'no verdict')"
    status=1
  fi
done
[ $status -eq 0 ] || fail "a run failed"

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
line='^symbol cut [0-9]*: rst_n fell [0-9.]* ns after a clk edge with sym_ready [01], '
line+='word 0x[0-9a-f]* on the port, [0-9]* words moved, cleared after clk edge [34]$'
symbols=$(grep -c "$line" "$core_log")
[ "$symbols" -eq "$symbol_cuts" ] || fail "$symbols symbol cut lines parsed in $core_log, $symbol_cuts expected"
for ready in 0 1; do
  near=$(awk -v ready="$ready" -v period="$period" \
    '/^symbol cut / && $14 == ready "," && $6 > period - 0.5 { n++ } END { print n + 0 }' "$core_log")
  [ "$near" -gt 0 ] || fail "no symbol cut with sym_ready $ready fell within 0.5 ns of a clk edge"
done
phases=$(awk '/^symbol cut / { print $6 }' "$core_log" | sort -u | wc -l)
[ "$phases" -ge 20 ] || fail "the symbol cuts took $phases phases, fewer than 20"
cores=$(grep -c '^core cut [0-9]*: ' "$core_log")
[ "$cores" -eq "$core_cuts" ] || fail "$cores core cut lines parsed in $core_log, $core_cuts expected"
cfgs=$(grep -c '^cfg cut [0-9]*: ' "$cfg_log")
[ "$cfgs" -eq "$cfg_cuts" ] || fail "$cfgs cfg cut lines parsed in $cfg_log, $cfg_cuts expected"

echo "symbol cuts: $symbols at $phases phases, port cleared after clk edge" \
  "$(sed -n 's/^symbol cut .*cleared after clk edge \([0-9]\)$/\1/p' "$core_log" | sort -u | paste -sd' ')"
grep '^core cuts: ' "$core_log"
echo "cfg cuts: $cfgs, port cleared after cfg_clk edge" \
  "$(sed -n 's/^cfg cut .*cleared after cfg_clk edge \([0-9]\),.*/\1/p' "$cfg_log" | sort -u | paste -sd' ')," \
  "$(grep -c '^cfg cut .*acknowledged at edge [0-9] of the reset' "$cfg_log") acknowledged within the reset"
echo "reset cuts: PASS on $rtl"
