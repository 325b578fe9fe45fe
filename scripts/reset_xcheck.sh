#!/usr/bin/env bash
# ==============================================================================
# reset_xcheck.sh
# Four-state reset simulation of the whole design
# ==============================================================================
# Usage: scripts/reset_xcheck.sh [good|bad] [CYCLES]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

mode=${1:-good}
cycles=${2:-60000}
out=build/xcheck/$mode
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$out"
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The bad copy loses the reset of the symbol buffer's fill count, and must fail
rtl_dir=rtl
if [ "$mode" = bad ]; then
  rtl_dir=$out/rtl
  cp -r rtl "$rtl_dir"
  sed -i '/if (!rst_n) begin/,/end else begin/{/^ *fill *<= 2.d0;$/d}' "$rtl_dir/top_sym.sv"
  if cmp -s rtl/top_sym.sv "$rtl_dir/top_sym.sv"; then
    echo "FAIL bad: the fill count's reset was not found in top_sym.sv"
    exit 1
  fi
  diff rtl/top_sym.sv "$rtl_dir/top_sym.sv"
elif [ "$mode" != good ]; then
  echo "usage: $0 [good|bad] [CYCLES]"
  exit 2
fi

{
  echo "+define+FUNCTIONAL"
  for file in "$rtl_dir"/*.sv; do echo "$file"; done
  for sram in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
              RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "-v $sram_models/$sram.v"
  done
  echo "tb/sg13g2_slgcp_1.sv"
  echo "scripts/reset_xcheck_tb.sv"
} > "$out/files.f"

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

start=$SECONDS
tools/xcheck_sim.sh "$out/files.f" reset_xcheck_tb +cycles="$cycles" > "$out/sim.log" 2>&1
status=$?
grep -E '^(X-CHECK|resets released|reset x-check|PASS|FAIL)|[Ee]rror' "$out/sim.log" | head -20

passed=0
if [ $status -eq 0 ] && grep -q '^PASS' "$out/sim.log" && grep -q '^reset x-check: .* 0 errors' "$out/sim.log"; then
  passed=1
fi

elapsed=$((SECONDS - start))
if [ "$mode" = good ]; then
  [ $passed -eq 1 ] && { echo "reset x-check good: PASS ($elapsed s)"; exit 0; }
  echo "reset x-check good: FAIL ($elapsed s)"
  exit 1
fi

# The broken copy passes only by failing with an unknown control output
if [ $passed -eq 0 ] && grep -q '^X-CHECK .*sym_valid is' "$out/sim.log"; then
  echo "reset x-check bad: PASS, sym_valid was seen unknown ($elapsed s)"
  exit 0
fi
echo "reset x-check bad: FAIL, the missing reset went unseen ($elapsed s)"
exit 1
