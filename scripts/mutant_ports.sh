#!/usr/bin/env bash
# =============================================================================
# mutant_ports.sh
# Compares every output of a mutated RTL copy with the RTL's
# =============================================================================
#
# Usage: scripts/mutant_ports.sh PATCH [OUT]
#        scripts/mutant_ports.sh --compare OUT
#
# PATCH applies with patch -p1 to the RTL. Exits 0 when every run gives the
# same per-cycle outputs on both copies, 1 when some output differs, and 2
# when the comparison can't be made. --compare judges the runs already in OUT.

set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

fail() { echo "FAIL mutant ports: $*"; exit 2; }

compare_only=0
if [ "${1:-}" = --compare ]; then
  compare_only=1
  out=${2:?usage: scripts/mutant_ports.sh --compare OUT}
  [ -f "$out/runs" ] || fail "$out holds no runs list"
  name=$(cat "$out/name")
else
  patch_file=${1:?usage: scripts/mutant_ports.sh PATCH [OUT]}
  name=$(basename "$patch_file" .patch)
  out=${2:-build/mutant_ports/$name}
fi
jobs=${JOBS:-4}
probe=tb/port_trace.sv
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# -----------------------------------------------------------------------------
# Copies of the design
# -----------------------------------------------------------------------------

if [ $compare_only -eq 0 ]; then

for file in "$patch_file" design.json "$probe" tb/sg13g2_slgcp_1.sv "$sram_models"; do
  [ -e "$file" ] || fail "missing $file"
done
patch_file=$(readlink -f "$patch_file")

# The patch may touch rtl/ only, and must change it
grep -q '^+++ ' "$patch_file" || fail "$patch_file holds no file"
if grep '^+++ ' "$patch_file" | awk '{print $2}' | grep -qv '^b/rtl/'; then
  fail "$patch_file touches files outside rtl/"
fi

rm -rf "$out"
mkdir -p "$out"
echo "$name" > "$out/name"
for copy in base mutant; do
  mkdir -p "$out/$copy"
  cp -a rtl tb design.json "$out/$copy/"
  ln -s "$root/tests" "$out/$copy/tests"
done
patch -p1 --no-backup-if-mismatch -d "$out/mutant" < "$patch_file" > "$out/patch.log" 2>&1 \
  || { cat "$out/patch.log"; fail "$patch_file does not apply"; }
! diff -rq "$out/base/rtl" "$out/mutant/rtl" > /dev/null || fail "$patch_file changes nothing in rtl/"

# -----------------------------------------------------------------------------
# Builds
# -----------------------------------------------------------------------------

python3 - design.json "$out" "$sram_models" "$probe" <<'PY' || fail "design.json not read"
import json, sys, pathlib
design, out, srams, probe = sys.argv[1:]
top = json.load(open(design))
srams = pathlib.Path(srams)
models = [srams / f"{name}.v" for name in top["macros"] if name.startswith("RM_IHPSG13_")]
models += [srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
           srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
for model in models:
    if not model.exists():
        sys.exit(f"missing {model}")
lines = ["-DFUNCTIONAL", "tb/sg13g2_slgcp_1.sv", *map(str, models), *top["files"],
         *top["bench"]["files"], probe]
out = pathlib.Path(out)
for copy in ("base", "mutant"):
    (out / copy / "sources.f").write_text("\n".join(lines) + "\n")
(out / "runs").write_text("".join(run + "\n" for run in top["bench"]["plusargs"]))
(out / "period").write_text(f'{top["clocks"][0]["period_ns"]}\n')
PY

build() {
  cd "$1"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
    --top-module eddy_pic_tb -o bench --Mdir obj -j "$2" \
    -f sources.f > build.log 2>&1 || { tail -20 build.log; echo "build of $1 failed"; return 1; }
}
echo "building both copies"
build "$out/base" $(( (jobs + 1) / 2 )) & base_build=$!
build "$out/mutant" $(( (jobs + 1) / 2 )) & mutant_build=$!
wait $base_build || fail "the RTL's bench does not build"
wait $mutant_build || fail "the mutant's bench does not build"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

mapfile -t runs < "$out/runs"
[ ${#runs[@]} -gt 0 ] || fail "design.json lists no bench run"
period=$(cat "$out/period")

run_one() {
  local copy=$1 index=$2 plusargs=$3
  local dir="$out/$copy/run$index"
  mkdir -p "$dir"
  cd "$out/$copy"
  # shellcheck disable=SC2086
  timeout 600 obj/bench +verilator+seed+1 +verilator+rand+reset+1 $plusargs +period_ns="$period" \
    +port_trace="run$index" > "run$index/bench.log" 2>&1 || true
}
export -f run_one
export out period

for index in "${!runs[@]}"; do
  printf "base\0%s\0%s\0mutant\0%s\0%s\0" "$index" "${runs[$index]}" "$index" "${runs[$index]}"
done | xargs -0 -n 3 -P "$jobs" bash -c 'run_one "$1" "$2" "$3"' _

# The two builds take over 300 MB
rm -rf "$out/base/obj" "$out/mutant/obj"

fi

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

mapfile -t runs < "$out/runs"
[ ${#runs[@]} -gt 0 ] || fail "$out/runs lists no bench run"

# The RTL must pass every run, and both copies must leave a trace of the top
# and of the four engines in every run. The top's ports and the engines' are
# judged apart, because an engine's outputs reach no pin while the top is in
# reset.
first_difference() {
  local line
  line=$(cmp "$1" "$2" 2>&1 | sed -n 's/.* line \([0-9]*\).*/\1/p' | head -1 || true)
  sed -n "${line:-1}p" "$1" | awk '{print $1}'
}

top_traces=(port_trace.core port_trace.controller)
engine_traces=(u_engine0.port_trace.ports u_engine1.port_trace.ports
               u_engine2.port_trace.ports u_engine3.port_trace.ports)
top_differing=0
engine_differing=0
printf "%-48s %-8s %-8s %s\n" "run" "top" "engines" "first difference (trace at cycle)" | tee "$out/summary.txt"
for index in "${!runs[@]}"; do
  run=${runs[$index]}
  [ -f "$out/base/run$index/bench.log" ] || fail "run '$run' of the RTL is missing"
  [ -f "$out/mutant/run$index/bench.log" ] || fail "run '$run' of the mutant is missing"
  grep -q '^BENCH PASS' "$out/base/run$index/bench.log" \
    || fail "the RTL fails run '$run' ($out/base/run$index/bench.log)"
  top=equal
  engines=equal
  notes=""
  for trace in "${top_traces[@]}" "${engine_traces[@]}"; do
    base_file="$out/base/run$index/eddy_pic_tb.dut.$trace.trace"
    mutant_file="$out/mutant/run$index/eddy_pic_tb.dut.$trace.trace"
    [ -s "$base_file" ] || fail "run '$run' of the RTL left no $trace trace"
    [ -s "$mutant_file" ] || fail "run '$run' of the mutant left no $trace trace"
    tail -1 "$base_file" | grep -q '^end ' || fail "the RTL's $trace trace of run '$run' is cut short"
    cmp -s "$base_file" "$mutant_file" && continue
    case "$trace" in
      port_trace.*) top=differs ;;
      *)            engines=differs ;;
    esac
    notes+="${notes:+; }${trace%%.port_trace*} at $(first_difference "$base_file" "$mutant_file")"
  done
  [ "$top" = equal ] || top_differing=$((top_differing + 1))
  [ "$engines" = equal ] || engine_differing=$((engine_differing + 1))
  grep -q '^BENCH PASS' "$out/mutant/run$index/bench.log" || notes+="${notes:+; }mutant fails the run"
  printf "%-48s %-8s %-8s %s\n" "$run" "$top" "$engines" "$notes" | tee -a "$out/summary.txt"
done

{
  echo "top ports differ in $top_differing of ${#runs[@]} runs, engine ports in $engine_differing ($name)"
  if [ $top_differing -eq 0 ] && [ $engine_differing -eq 0 ]; then
    echo "mutant ports: PASS, every output equal in every run"
  else
    echo "mutant ports: FAIL, outputs differ"
  fi
} | tee -a "$out/summary.txt"
[ $top_differing -eq 0 ] && [ $engine_differing -eq 0 ]
