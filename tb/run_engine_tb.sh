#!/usr/bin/env bash
# =============================================================================
# run_engine_tb.sh
# Build and run the engine testbench in the simulator
# =============================================================================
# Usage: tb/run_engine_tb.sh [--bad] [CASE [SEED [STALL]]]
#
# --bad runs a copy of the RTL whose ring stage 2 gate lacks the drain term,
# which the engine gate checks must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
bad=0
if [ "${1:-}" = --bad ]; then
  bad=1
  shift
fi
out=${BUILD:-$root/build/engine_rtl/sim}
[ $bad -eq 0 ] || out=${BUILD:-$root/build/engine_rtl/bad}
case_dir=${1:-tests/cases/eng_smoke/engine0}
seed=${2:-1}
stall=${3:-25}
mkdir -p "$out"
cd "$root"

fail() { echo "FAIL engine testbench: $*"; exit 1; }

# Sources, with the damaged ring in the bad run
files=tb/engine_tb.f
if [ $bad -eq 1 ]; then
  sed 's/assign stage_enable\[2\] = s1_op || s1_drain || !rst_n;/assign stage_enable[2] = s1_op || !rst_n;/' \
    rtl/eng_ring.sv > "$out/eng_ring.sv"
  cmp -s rtl/eng_ring.sv "$out/eng_ring.sv" && fail "the bad copy of rtl/eng_ring.sv is unchanged"
  sed "s|^rtl/eng_ring.sv$|$out/eng_ring.sv|" tb/engine_tb.f > "$out/engine_tb.f"
  grep -q "^$out/eng_ring.sv$" "$out/engine_tb.f" || fail "tb/engine_tb.f lists no rtl/eng_ring.sv"
  files=$out/engine_tb.f
fi
grep -q "^tb/engine_gate_checks.sv$" "$files" || fail "$files does not bind tb/engine_gate_checks.sv"

verilator --binary --timing -j "${JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -f "$files" --top-module engine_tb -Mdir "$out/obj" -o engine_tb >"$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; fail "testbench build"; }

log=$out/run.log
"$out/obj/engine_tb" +case="$case_dir" +seed="$seed" +stall="$stall" ${TRACE:+\+trace} > "$log" 2>&1 || true
if [ $bad -eq 0 ]; then
  cat "$log"
  grep -q '^PASS' "$log"
  exit
fi

# The bad copy must fail on the ring's stage 2 gate
if grep -q '^PASS' "$log"; then
  fail "the copy whose ring stage 2 gate lacks the drain term passed"
fi
grep -m1 "gate check: .*stage" "$log" || fail "the bad copy failed without a gate check message, see $log"
echo "engine testbench bad: PASS, the damaged ring gate was caught"
