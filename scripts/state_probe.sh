#!/usr/bin/env bash
# =============================================================================
# state_probe.sh
# Workload run with the state SRAM probe bound in
# =============================================================================
# Usage: scripts/state_probe.sh [--bad] [DIR]
#
# --bad holds the workload to a limit of 50%, under the design's load, which
# the probe must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

bad=0
if [ "${1:-}" = --bad ]; then
  bad=1
  shift
fi
out=${1:-build/state_probe}
[ $bad -eq 0 ] || out=${1:-build/state_probe_bad}
# Busiest share of a 64-cycle round in the despread, percent (specification, section 3.1)
limit=${LIMIT:-75}
[ $bad -eq 0 ] || limit=50
probe=scripts/state_probe.sv
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() { echo "FAIL state probe: $*"; exit 1; }

for file in design.json "$probe" tb/sg13g2_slgcp_1.sv "$sram_models"; do
  [ -e "$file" ] || fail "missing $file"
done

# Sources
mkdir -p "$out"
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

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
  --top-module eddy_pic_tb -o bench --Mdir "$out/obj" -j "${JOBS:-2}" \
  -f "$out/sources.f" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build failed"; }

# Workload
"$out/obj/bench" +verilator+seed+1 +test=workload +period_ns=8.138 > "$out/workload.log" 2>&1 \
  || fail "workload run exited non-zero"
grep -q '^BENCH PASS' "$out/workload.log" || fail "workload did not pass"
grep "^FIGURE block_cycles\|^PROBE state" "$out/workload.log"

engines=$(grep -c '^PROBE state .* busiest_64 ' "$out/workload.log" || true)
[ "$engines" -eq 4 ] || fail "$engines engines reported, 4 expected"
status=0
awk -v limit="$limit" '
  /^PROBE state .* busiest_64 / {
    for (i = 1; i < NF; i++) if ($i == "busiest_64") share = 100 * $(i + 1) / 64
    if (share > worst) worst = share
  }
  END {
    printf "busiest 64 cycles of a despread: %.1f%% of cycles, limit %d%%\n", worst, limit
    exit (worst < limit) ? 0 : 1
  }' "$out/workload.log" || status=1

if [ $bad -eq 1 ]; then
  [ $status -eq 1 ] || fail "bad: the load passed a limit of ${limit}%"
  echo "state probe bad: PASS, the load fails a limit of ${limit}%"
  exit 0
fi
[ $status -eq 0 ] || fail "state SRAM load at or over ${limit}%"
echo "state probe: log $out/workload.log"
