#!/bin/bash
# =============================================================================
# run_top_unit_tb.sh
# Builds and runs the top unit harness in Verilator
# =============================================================================

set -euo pipefail

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
BUILD="${BUILD:-$ROOT/build/top_rtl/tb}"
JOBS="${JOBS:-3}"

cd "$ROOT"
mkdir -p "$BUILD"
python3 tests/gen_top_unit.py

verilator --binary --timing --assert -j "$JOBS" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module top_unit_tb -f tb/top_unit_tb.f --Mdir "$BUILD/obj" > "$BUILD.build.log" 2>&1 \
  || { tail -20 "$BUILD.build.log"; exit 1; }

# The harness must pass on the vectors and fail on a corrupted one
"$BUILD/obj/Vtop_unit_tb" +verilator+seed+1
if "$BUILD/obj/Vtop_unit_tb" +corrupt > "$BUILD.corrupt.log" 2>&1; then
  echo "top_unit_tb passed a corrupted vector"
  exit 1
fi
grep -q "MISMATCH solve 0 term 0" "$BUILD.corrupt.log"
echo "top_unit_tb rejects a corrupted vector"
