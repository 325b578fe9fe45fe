#!/usr/bin/env bash
# =============================================================================
# run_engine_tb.sh
# Build and run the engine testbench in the simulator
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BUILD:-$root/build/engine_rtl/sim}
case_dir=${1:-tests/cases/eng_smoke/engine0}
seed=${2:-1}
stall=${3:-25}
mkdir -p "$out"
cd "$root"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -f tb/engine_tb.f --top-module engine_tb -Mdir "$out/obj" -o engine_tb >"$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "FAIL testbench build"; exit 1; }

log=$out/run.log
"$out/obj/engine_tb" +case="$case_dir" +seed="$seed" +stall="$stall" ${TRACE:+\+trace} | tee "$log"
grep -q '^PASS' "$log"
