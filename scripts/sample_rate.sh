#!/usr/bin/env bash
# =============================================================================
# sample_rate.sh
# Period lengths of r5_rate against the sample spacing
# =============================================================================
# Usage: scripts/sample_rate.sh [--out DIR] [--jobs N]
#
# Runs the top-level testbench with scripts/rate_probe.sv bound in. The plain
# bench gives the real rate and its due-time run. A copy of the bench made in
# DIR, whose sample spacing and lead are plusargs, gives the other spacings and
# the eight slot phases at 16 cycles. Every run must print its periods.
# RATE_CASE names another case folder under tests/cases.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/sample_rate
jobs=2
while [ $# -gt 0 ]; do
  case "$1" in
    --out)  out=$2; shift ;;
    --jobs) jobs=$2; shift ;;
    *)      echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

probe=scripts/rate_probe.sv
case_name=${RATE_CASE:-r5_rate}
fail() { echo "FAIL sample rate: $*"; exit 1; }

for file in design.json "$probe" tb/eddy_pic_tb.sv tb/run_bench.sh; do
  [ -e "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Bench copy and run lists
# -----------------------------------------------------------------------------

python3 - "$out" "$case_name" <<'PY' || fail "bench copy or run lists not written"
import json, sys, pathlib
out, name = pathlib.Path(sys.argv[1]), sys.argv[2]
design = json.load(open("design.json"))

plain = json.loads(json.dumps(design))
plain["bench"]["plusargs"] = [f"+test={name}", f"+test={name} +due_period=4"]
(out / "plain.json").write_text(json.dumps(plain, indent=1) + "\n")

bench = pathlib.Path("tb/eddy_pic_tb.sv").read_text()
fixed = {
    "  localparam int          LEAD_CYCLES    = 64;\n":
        '  int LEAD_CYCLES = plusarg_int("lead_cycles", 64);\n',
    "  localparam int          SAMPLE_SPACING = 16;\n":
        '  int SAMPLE_SPACING = plusarg_int("sample_spacing", 16);\n',
}
for old, new in fixed.items():
    if bench.count(old) != 1:
        sys.exit(f"bench line not found once: {old.strip()}")
    bench = bench.replace(old, new)
plusarg_code = '''
  function automatic int plusarg_int(string name, int fallback);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) value = fallback;
    return value;
  endfunction

  initial $display("sample spacing %0d cycles, lead %0d cycles", SAMPLE_SPACING, LEAD_CYCLES);
'''
marker = "  localparam int          MAX_SAMPLES"
if bench.count(marker) != 1:
    sys.exit("bench parameter block not found")
bench = bench.replace(marker, plusarg_code + marker)
(out / "eddy_pic_tb_spaced.sv").write_text(bench)

spaced = json.loads(json.dumps(design))
spaced["bench"]["files"] = [str(out / "eddy_pic_tb_spaced.sv")]
runs = [f"+test={name} +sample_spacing={s} +max_errors=100000" for s in (8, 9, 10, 11, 12, 14)]
runs += [f"+test={name} +sample_spacing=16 +lead_cycles={64 + k}" for k in range(8)]
spaced["bench"]["plusargs"] = runs
(out / "spaced.json").write_text(json.dumps(spaced, indent=1) + "\n")
PY

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Runs above the table's bound fail the bench, so the verdict is taken from the probe
tb/run_bench.sh --design "$out/plain.json" --out "$out/plain" --jobs "$jobs" --check "$probe" \
  > "$out/plain.log" 2>&1 || true
tb/run_bench.sh --design "$out/spaced.json" --out "$out/spaced" --jobs "$jobs" --check "$probe" \
  > "$out/spaced.log" 2>&1 || true

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

status=0
printf "%-58s %7s %11s %9s %9s %8s %7s\n" run periods period_last pass_most desp_most overrun status | tee "$out/summary.txt"
for log in "$out"/plain/run.*.log "$out"/spaced/run.*.log; do
  [ -e "$log" ] || { echo "no run log in $out" | tee -a "$out/summary.txt"; status=1; continue; }
  run=$(basename "$log" .log)
  run=${run#run.}
  periods=$(grep -c '^PROBE period ' "$log" || true)
  if [ "$periods" -lt 3 ]; then
    echo "$run: $periods periods in $log" | tee -a "$out/summary.txt"
    status=1
    continue
  fi
  longest=$(awk '/^PROBE period / { if ($4 != "last") bad = 1; if ($5 > most) most = $5 }
    END { if (bad) print -1; else print most + 0 }' "$log")
  [ "$longest" -ge 0 ] || { echo "$run: unparsed period line in $log"; status=1; continue; }
  passes=$(awk '/^PROBE pass / {
      if (NF != 19 || $5 != "length" || $7 != "despread") bad = 1
      if ($6 > pass) pass = $6
      if ($8 > desp) desp = $8
    } END { if (bad) print "unparsed"; else print pass + 0, desp + 0 }' "$log")
  [ "$passes" != unparsed ] || { echo "$run: unparsed probe line in $log"; status=1; continue; }
  if grep -q 'overrun is set\|STATUS.overrun 1' "$log"; then overrun=1; else overrun=0; fi
  verdict=$(grep -m1 -o 'BENCH PASS\|BENCH FAIL' "$log" || echo "no verdict")
  printf "%-58s %7d %11d %9d %9d %8d %7s\n" "$run" "$periods" "$longest" $passes "$overrun" "${verdict#BENCH }" \
    | tee -a "$out/summary.txt"
done
[ "$status" -eq 0 ] && echo "sample rate: PASS" || echo "sample rate: FAIL"
exit "$status"
