#!/usr/bin/env bash
# =============================================================================
# pass_end_stall.sh
# Symbol stalls across a pass end, on the RTL or the routed netlists
# =============================================================================
# Usage: scripts/pass_end_stall.sh [--netlist] [--bad] [--out DIR] [--min N]
#
# Runs backpressure and symbol_drop with scripts/pass_end_probe.sv bound into
# every engine. Each run must pass, and in each some engine must hold a symbol
# word against a low sym_ready at the rise of ctl_done, keep it there into the
# idle cycles after it, and hand it over later, at least --min times (1).
# --netlist runs the routed netlists through scripts/netlist_bench.sh. --bad
# runs the workload instead, whose sym_ready never falls, and must find no
# such stall.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/pass_end_stall
netlist=0
bad=0
least=1
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=1 ;;
    --bad)     bad=1; out=build/pass_end_stall_bad ;;
    --out)     out=$2; shift ;;
    --min)     least=$2; shift ;;
    *)         echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

probe=scripts/pass_end_probe.sv
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=(backpressure symbol_drop)
[ $bad -eq 0 ] || runs=(workload)

fail() { echo "FAIL pass-end stall: $*"; exit 1; }

for file in design.json "$probe" tb/sg13g2_slgcp_1.sv "$sram_models"; do
  [ -e "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

if [ "$netlist" = 1 ]; then
  BENCH_EXTRA_FILES=$probe scripts/netlist_bench.sh --out "$out" --jobs 2 "${runs[@]}" \
    > "$out/netlist_bench.log" 2>&1 || { tail -20 "$out/netlist_bench.log"; fail "netlist bench"; }
  for run in "${runs[@]}"; do
    cp "$out/run.test=$run.log" "$out/$run.log" 2>/dev/null || fail "no log of $run in $out"
  done
else
  python3 - design.json "$out/sources.f" "$sram_models" "$probe" <<'PY' || fail "design.json not read"
import json, sys, pathlib
design, listing, srams, probe = sys.argv[1:]
top = json.load(open(design))
srams = pathlib.Path(srams)
models = [srams / f"{name}.v" for name in top["macros"] if name.startswith("RM_IHPSG13_")]
models += [srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
           srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
for model in models:
    if not model.exists():
        sys.exit(f"missing {model}")
lines = ["-DFUNCTIONAL", "tb/sg13g2_slgcp_1.sv", *map(str, models), probe,
         *top["files"], *top["bench"]["files"]]
pathlib.Path(listing).write_text("\n".join(lines) + "\n")
PY
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
    --top-module eddy_pic_tb -o bench --Mdir "$out/obj" -j "${JOBS:-2}" \
    -f "$out/sources.f" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build failed"; }
  period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
  for run in "${runs[@]}"; do
    "$out/obj/bench" +verilator+seed+1 +test="$run" +period_ns="$period" > "$out/$run.log" 2>&1 \
      || fail "$run exited non-zero"
  done
fi

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

status=0
short=0
for run in "${runs[@]}"; do
  log=$out/$run.log
  grep -q '^BENCH PASS' "$log" || { echo "FAIL $run: no BENCH PASS in $log"; status=1; continue; }
  if grep -q 'BENCH FAIL' "$log"; then echo "FAIL $run: BENCH FAIL in $log"; status=1; continue; fi
  lines=$(grep -c '^PROBE pass_end ' "$log" || true)
  [ "$lines" -eq 4 ] || { echo "FAIL $run: $lines probe lines, 4 engines expected"; status=1; continue; }
  best=$(awk -v run="$run" '
    /^PROBE pass_end / {
      if (NF != 11 || $4 != "done" || $6 != "stalled_at_done" || $8 != "stalled_after" || $10 != "released") {
        print "unparsed: " $0 > "/dev/stderr"; bad = 1; next
      }
      spans = ($7 < $11) ? $7 : $11
      if ($9 == 0) spans = 0
      printf "%s %s done %d stalled at done %d idle stall cycles %d released %d\n", run, $3, $5, $7, $9, $11 > "/dev/stderr"
      if (spans > best) best = spans
    }
    END { if (bad) print -1; else print best + 0 }' "$log")
  if [ "$best" -lt 0 ]; then
    echo "FAIL $run: unparsed probe line in $log"; status=1
  elif [ "$best" -lt "$least" ]; then
    echo "FAIL $run: $best stalls across a pass end, $least wanted"; status=1; short=1
  else
    echo "PASS $run: $best stalls across a pass end in one engine"
  fi
done

# The workload must pass the bench and fail the probe on its stall count alone
if [ $bad -eq 1 ]; then
  log=$out/workload.log
  grep -q '^BENCH PASS' "$log" || fail "bad: the workload did not pass the bench, see $log"
  [ "$status" -eq 1 ] || fail "bad: the workload passed the probe"
  [ "$short" -eq 1 ] || fail "bad: the probe failed the workload for another reason"
  echo "pass-end stall bad: PASS, the workload shows no stall across a pass end"
  exit 0
fi
[ "$status" -eq 0 ] && echo "pass-end stall: PASS" || echo "pass-end stall: FAIL"
exit "$status"
