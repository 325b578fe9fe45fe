#!/usr/bin/env bash
# =============================================================================
# run_engine_tb.sh
# Build and run the engine testbench in the simulator
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/engine_rtl/sim
case_dir=${1:-tests/cases/eng_smoke/engine0}
seed=${2:-1}
stall=${3:-25}
mkdir -p "$out"
cd "$root"

# The kit's clock gate model uses unnamed primitive instances, which the
# simulator rejects, so a behavioural latch gate stands in for it.
cat > "$out/sg13g2_slgcp_1.v" <<'MODEL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always @(CLK or GATE or SCE) if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -f tb/engine_tb.f --top-module engine_tb -Mdir "$out/obj" -o engine_tb >"$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "FAIL testbench build"; exit 1; }

log=$out/run.log
"$out/obj/engine_tb" +case="$case_dir" +seed="$seed" +stall="$stall" ${TRACE:+\+trace} | tee "$log"
grep -q '^PASS' "$log"
