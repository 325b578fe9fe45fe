#!/usr/bin/env bash
# =============================================================================
# crossing_probe.sh
# Register writes against a commit's copy, fastest crossing
# =============================================================================
# Usage: scripts/crossing_probe.sh [--netlist | --bad] [--out DIR]
#
# Runs tb/crossing_tb.sv on the case tests/gen_crossing.py writes, which must
# equal the committed tests/cases/crossing. --netlist runs the routed
# netlists (TOP_NETLIST and ENGINE_NETLIST, as scripts/netlist_bench.sh
# takes them). --bad runs a copy of the RTL whose commit copy takes about 32
# cycles, which must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

mode=rtl
out=
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) mode=netlist ;;
    --bad)     mode=bad ;;
    --out)     out=$2; shift ;;
    *)         echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done
out=${out:-build/crossing_probe/$mode}
bench=tb/crossing_tb.sv
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() { echo "FAIL crossing probe: $*"; exit 1; }

for file in design.json "$bench" tests/gen_crossing.py tests/cases/crossing/params.hex \
            tb/sg13g2_slgcp_1.sv "$sram_models"; do
  [ -e "$file" ] || fail "missing $file"
done
rm -rf "$out/case" "$out/run.log"
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Case
# -----------------------------------------------------------------------------

python3 tests/gen_crossing.py --out "$out/case" > "$out/case.log" 2>&1 \
  || { cat "$out/case.log"; fail "case not written"; }
diff -r -q "$out/case/crossing" tests/cases/crossing || fail "tests/cases/crossing differs from a fresh generation"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

if [ "$mode" = netlist ]; then
  BENCH_FILE=$bench BENCH_TOP=crossing_tb scripts/netlist_bench.sh --build-only --jobs "${JOBS:-2}" \
    --out "$out" > "$out/netlist_build.log" 2>&1 || { tail -20 "$out/netlist_build.log"; fail "netlist build"; }
  cat "$out/inputs.sha256"
else
  python3 - design.json "$out/sources.f" "$sram_models" "$bench" <<'PY' || fail "design.json not read"
import json, sys, pathlib
design, listing, srams, bench = sys.argv[1:]
top = json.load(open(design))
srams = pathlib.Path(srams)
models = [srams / f"{name}.v" for name in top["macros"] if name.startswith("RM_IHPSG13_")]
models += [srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
           srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
for model in models:
    if not model.exists():
        sys.exit(f"missing {model}")
lines = ["-DFUNCTIONAL", "tb/sg13g2_slgcp_1.sv", *map(str, models), *top["files"], bench]
pathlib.Path(listing).write_text("\n".join(lines) + "\n")
PY

  # Bad copy: the copy asks for the state SRAM once in eight cycles, so its
  # last word is written after the write that follows the strobe
  if [ "$mode" = bad ]; then
    perl -0pe 's/(  always_ff \@\(posedge copy_clk or negedge rst_n\) begin)/  logic [2:0] copy_pace;\n  always_ff \@(posedge clk) copy_pace <= copy_pace + 3\x27d1;\n\n$1/; s/assign copy_req   = copy_busy;/assign copy_req   = copy_busy \&\& copy_pace == 3\x27d7;/' \
      rtl/eng_cfg.sv > "$out/eng_cfg.sv"
    [ "$(diff rtl/eng_cfg.sv "$out/eng_cfg.sv" | grep -c '^>')" -eq 4 ] || fail "the bad copy of rtl/eng_cfg.sv is not as meant"
    sed -i "s|^rtl/eng_cfg.sv$|$out/eng_cfg.sv|" "$out/sources.f"
    grep -q "^$out/eng_cfg.sv$" "$out/sources.f" || fail "design.json lists no rtl/eng_cfg.sv"
  fi

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
    --top-module crossing_tb -o bench --Mdir "$out/obj" -j "${JOBS:-2}" \
    -f "$out/sources.f" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build failed"; }
fi
[ -x "$out/obj/bench" ] || fail "the build wrote no bench"

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
start=$SECONDS
"$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 +period_ns="$period" +cases="$out/case" \
  > "$out/run.log" 2>&1 || true
elapsed=$((SECONDS - start))
log=$out/run.log

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

grep "^PROBE crossing \(fastest\|pair\|strobe\)\|^FIGURE\|^CROSSING\|^ERROR" "$log" | head -40 || true

if [ "$mode" = bad ]; then
  grep -q "^CROSSING PASS" "$log" && fail "bad: the copy stretched past the write passed"
  # The run must be clean up to the first pair and fail on a symbol after
  # it, and the copy must still have been running when a pair's write arrived
  first=$(grep -m1 -n "^ERROR" "$log" || true)
  pair=$(grep -m1 -n "^PROBE crossing pair 0 " "$log" | cut -d: -f1)
  [ -n "$pair" ] || fail "bad: no pair was driven, see $log"
  [ -n "$first" ] && [ "${first%%:*}" -gt "$pair" ] || fail "bad: an error came before the first pair: $first"
  grep -q "symbol of user [0-9]* block [0-9]* differs" <<< "$first" || fail "bad: the first error is not a symbol: $first"
  late=$(awk '/^PROBE crossing pair / && $12 != "-" && $12 + 0 >= $8 + 0 { n++ } END { print n + 0 }' "$log")
  [ "$late" -gt 0 ] || fail "bad: no pair met a copy still running, see $log"
  echo "crossing probe bad: PASS, $(grep -m1 '^CROSSING FAIL' "$log")"
  exit 0
fi

grep -q "^CROSSING PASS" "$log" || fail "$(grep -m1 '^CROSSING FAIL\|%Error' "$log" || echo "no verdict in $log")"
pairs=$(grep -c "^PROBE crossing pair [0-9]* phase [0-9.]* gap [0-9]* strobe [0-9]* copy_end [-0-9]* finger 0x[0-9a-f]*$" "$log" || true)
[ "$pairs" -eq 7 ] || fail "$pairs pair lines parsed in $log, 7 expected"
gap=$(sed -n 's/^FIGURE crossing_fastest_gap_cycles \([0-9]*\)$/\1/p' "$log")
[ -n "$gap" ] || fail "no fastest gap in $log"
echo "crossing probe: PASS on the $mode, fastest gap $gap cycles, 7 pairs, $elapsed s; log $log"
