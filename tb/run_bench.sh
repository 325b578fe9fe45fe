#!/usr/bin/env bash
# =============================================================================
# run_bench.sh
# Builds the top-level testbench and runs every run
# =============================================================================
#
# Usage: tb/run_bench.sh [--simulator] [--design FILE] [--out DIR] [--jobs N] [--check FILE]
#                        [--plusargs ARGS] [RUN ...]
#
# A RUN selects the runs whose plusargs contain it (for example reset_cfg).
# --simulator runs the bench under the team's simulator through the hook
# tools/bench_sim.sh instead of Verilator. --check adds a file of bound
# checkers to the build and turns assertions on; it may be given again.
# --plusargs adds a run that design.json does not list, for example
# "+test=r5_rate +spacing=8 +overload", and may be given again.
# Without a RUN, only these runs are made.

set -euo pipefail
cd "$(dirname "$0")/.."

design=design.json
out=build/bench
jobs=3
simulator=0
hook=${BENCH_SIM_HOOK:-tools/bench_sim.sh}
selected=()
checks=()
extra=()

while [ $# -gt 0 ]; do
  case "$1" in
    --simulator) simulator=1 ;;
    --design)    design=$2; shift ;;
    --out)       out=$2; shift ;;
    --jobs)      jobs=$2; shift ;;
    --check)     checks+=("$2"); shift ;;
    --plusargs)  extra+=("$2"); shift ;;
    -h|--help)   sed -n 7,17p "$0"; exit 0 ;;
    *)           selected+=("$1") ;;
  esac
  shift
done

# -----------------------------------------------------------------------------
# Sources from the design description
# -----------------------------------------------------------------------------

mkdir -p "$out"
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

python3 - "$design" "$out" "$sram_models" <<'EOF'
import json, sys, pathlib
design, out, srams = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
top = json.load(open(design))
bench = top["bench"]
models = []
for macro in top.get("macros") or []:
    name = macro["name"] if isinstance(macro, dict) else macro
    # Hardened blocks are simulated as their RTL, which the file list holds
    if name.startswith("RM_IHPSG13_"):
        models.append(srams / f"{name}.v")
if models:
    models += [srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
lines = ["-DFUNCTIONAL"]
lines += [f"-D{d}" for d in (top.get("defines") or []) + (bench.get("defines") or [])]
lines += [f"-I{d}" for d in (top.get("inc") or []) + (bench.get("inc") or [])]
checks = []
# The gate checks bind into the engine's units, so they go in wherever those are RTL
if any(path.endswith("rtl/eng_ring.sv") for path in top["files"]):
    checks.append("tb/engine_gate_checks.sv")
lines += ["tb/sg13g2_slgcp_1.sv", *map(str, models), *top["files"], *checks, *bench["files"]]
(out / "sources.f").write_text("\n".join(lines) + "\n")
(out / "top").write_text(bench["top"] + "\n")
(out / "timescale").write_text(bench.get("timescale", "1ns/1ps") + "\n")
(out / "runs").write_text("".join(run + "\n" for run in bench["plusargs"]))
period = top["clocks"][0]["period_ns"]
(out / "period").write_text(f"{period}\n")
EOF

assert=()
if [ ${#checks[@]} -gt 0 ]; then
  printf "%s\n" "${checks[@]}" >> "$out/sources.f"
  assert=(--assert)
fi

top=$(cat "$out/top")
timescale=$(cat "$out/timescale")
period=$(cat "$out/period")

mapfile -t runs < "$out/runs"
if [ ${#selected[@]} -gt 0 ]; then
  chosen=()
  for run in "${runs[@]}"; do
    for word in "${selected[@]}"; do
      case "$run" in *"$word"*) chosen+=("$run"); break ;; esac
    done
  done
  runs=("${chosen[@]}")
fi
if [ ${#extra[@]} -gt 0 ]; then
  [ ${#selected[@]} -gt 0 ] || runs=()
  runs+=("${extra[@]}")
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "no run selected" >&2
  exit 2
fi

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

if [ $simulator -eq 0 ]; then
  echo "building $top with Verilator"
  verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
    --top-module "$top" -o bench --Mdir "$out/obj" -j "$jobs" "${assert[@]}" \
    -f "$out/sources.f" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "build failed"; exit 1; }
elif [ ! -x "$hook" ]; then
  echo "$hook is missing: the simulator's hook is not installed" >&2
  exit 1
fi

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

run_one() {
  local plusargs=$1
  local name log start status
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g' -e 's|/|_|g')
  log="$out/run.$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  if [ "$simulator" -eq 0 ]; then
    "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1 || true
  else
    "$hook" "$out/sources.f" "$top" $plusargs +period_ns="$period" > "$log" 2>&1 || true
  fi
  status=$(awk '/^- .*(Verilog \$finish|S i m u l a t i o n)/ { exit } NF && !/^FIGURE / { last = $0 } END { print last }' "$log")
  if grep -q "BENCH FAIL" "$log" || grep -q "%Error\|%Fatal" "$log" || [ "$status" != "BENCH PASS" ]; then
    status="FAIL  $(grep -m1 "BENCH FAIL\|%Error\|%Fatal" "$log" || echo "$status")"
  else
    status="PASS"
  fi
  printf "%-44s %6d ms  %s\n" "$name" "$(( ($(date +%s%N) - start) / 1000000 ))" "$status"
}
export -f run_one
export out period simulator top hook

start=$(date +%s)
printf "%s\n" "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$1"' _ {} | tee "$out/summary.txt"
echo "all runs: $(( $(date +%s) - start )) s"
grep -h "^FIGURE" "$out"/run.*workload*.log 2>/dev/null || true
! grep -q "FAIL" "$out/summary.txt"
