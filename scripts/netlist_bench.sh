#!/usr/bin/env bash
# ==============================================================================
# netlist_bench.sh
# Top-level testbench on the routed netlists
# ==============================================================================
# Usage: scripts/netlist_bench.sh [--top FILE] [--engine FILE] [--cases DIR]
#                                 [--out DIR] [--jobs N] [--bad] [--build-only] [RUN ...]
#
# --top and --engine give the routed netlists (default build/eddy_pic/final.v
# and build/eddy_engine/final.v, or TOP_NETLIST and ENGINE_NETLIST), --cases
# the case folders (default tests/cases, or BENCH_CASES) and --out the output
# folder (default build/netlist_bench). A RUN selects the bench runs of
# design.json whose plusargs contain it, as in tb/run_bench.sh (test= takes
# them all); the default is workload. --bad adds the workload on a copy of
# its case with one expected symbol word changed, which must fail.
# BENCH_EXTRA_FILES names probe files that are compiled in with the bench.
# BENCH_FILE and BENCH_TOP replace the testbench (tb/eddy_pic_tb.sv,
# eddy_pic_tb), and --build-only stops once it is built, for a testbench that
# its own script runs.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

top_netlist=${TOP_NETLIST:-build/eddy_pic/final.v}
engine_netlist=${ENGINE_NETLIST:-build/eddy_engine/final.v}
cases=${BENCH_CASES:-tests/cases}
out=build/netlist_bench
jobs=4
bad=0
build_only=0
selected=()
bench_file=${BENCH_FILE:-tb/eddy_pic_tb.sv}
bench_top=${BENCH_TOP:-eddy_pic_tb}

while [ $# -gt 0 ]; do
  case "$1" in
    --top)     top_netlist=$2; shift ;;
    --engine)  engine_netlist=$2; shift ;;
    --cases)   cases=$2; shift ;;
    --out)     out=$2; shift ;;
    --jobs)    jobs=$2; shift ;;
    --bad)     bad=1 ;;
    --build-only) build_only=1 ;;
    -h|--help) sed -n 6,19p "$0"; exit 0 ;;
    -*)        echo "unknown option $1" >&2; exit 2 ;;
    *)         selected+=("$1") ;;
  esac
  shift
done
[ ${#selected[@]} -gt 0 ] || selected=(workload)

fail() {
  echo "FAIL $*"
  exit 1
}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_models=$kit/sg13g2_sram/verilog

mkdir -p "$out"
out=$(cd "$out" && pwd)

# ------------------------------------------------------------------------------
# Runs and cases
# ------------------------------------------------------------------------------

python3 - design.json "$out" <<'EOF' || fail "design.json has no bench runs or clock"
import json, sys, pathlib
top = json.load(open(sys.argv[1]))
out = pathlib.Path(sys.argv[2])
(out / "runs").write_text("".join(run + "\n" for run in top["bench"]["plusargs"]))
(out / "period").write_text(f'{top["clocks"][0]["period_ns"]}\n')
(out / "clocks").write_text("".join(clock["port"] + "\n" for clock in top["clocks"]))
EOF
period=$(cat "$out/period")

mapfile -t all_runs < "$out/runs"
runs=()
for run in "${all_runs[@]}"; do
  for word in "${selected[@]}"; do
    case "$run" in *"$word"*) runs+=("$run"); break ;; esac
  done
done
[ ${#runs[@]} -gt 0 ] || fail "no bench run matches '${selected[*]}'"

[ -d "$cases" ] || fail "missing case folder $cases"
cases=$(cd "$cases" && pwd)
for run in "${runs[@]}"; do
  test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$run")
  [ -s "$cases/$test/params.hex" ] || fail "missing case $cases/$test"
done

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The flow may rewrite its outputs while the bench runs, so the build reads
# one copy of each, recorded by checksum. Filler and decap cells have no pins
# and are left out of the copy.
inputs=$out/inputs
rm -rf "$inputs"
mkdir -p "$inputs"
: > "$out/inputs.sha256"
netlists=()
for pair in "eddy_engine:$engine_netlist" "eddy_pic:$top_netlist"; do
  name=${pair%%:*}
  netlist=${pair#*:}
  [ -s "$netlist" ] || fail "missing netlist $netlist"
  tail -c 200 "$netlist" | grep -q endmodule || fail "$netlist is incomplete"
  grep -q "^module $name\b" "$netlist" || fail "$netlist holds no module $name"
  sha256sum "$netlist" >> "$out/inputs.sha256"
  grep -vE '^ *sg13g2_(fill|decap)_[0-9]+ +[A-Za-z0-9_]+ +\(\);$' "$netlist" > "$inputs/$name.v"
  netlists+=("$inputs/$name.v")
done
cat "$out/inputs.sha256"

# The bench drives its inputs with nonblocking assignments at the clock edge,
# which races against the netlist's clock tree in Verilator: the core reset
# was taken one edge early and the samples were not, which moved one period by
# a cycle against the RTL. A shell of the top's name and ports therefore delays
# every input but the clocks by 100 ps, so that each is taken at the next edge.
sed -i 's/^module eddy_pic (/module eddy_pic_routed (/' "$inputs/eddy_pic.v"
clock_args=()
for clock in $(cat "$out/clocks"); do clock_args+=(--clock "$clock"); done
python3 scripts/netlist_shell.py --netlist "$inputs/eddy_pic.v" --module eddy_pic_routed \
  --name eddy_pic "${clock_args[@]}" --out "$inputs/eddy_pic_shell.sv" \
  || fail "no input shell for $top_netlist"
netlists+=("$inputs/eddy_pic_shell.sv")

# ------------------------------------------------------------------------------
# Cell and SRAM models
# ------------------------------------------------------------------------------

# Cells come from the slow Liberty. The clock gate has no function there and
# takes the bench's own model, as in the RTL bench.
models=$out/models
mkdir -p "$models"
if [ ! -s "$models/cells.v" ] || [ "$cell_lib" -nt "$models/cells.v" ]; then
  yosys -q -l "$models/cells.log" \
    -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $models/cells.v" \
    || fail "cell models from $cell_lib"
fi

# The SRAMs are the kit's behavioural models, as in the RTL bench
sram_files=()
for sram in $(grep -ho 'RM_IHPSG13_[A-Za-z0-9_]*' "${netlists[@]}" | sort -u); do
  [ -f "$sram_models/$sram.v" ] || fail "no model for $sram"
  sram_files+=("$sram_models/$sram.v")
done
sram_files+=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
             "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

{
  echo "-DFUNCTIONAL"
  echo "-DNETLIST"
  echo "$models/cells.v"
  echo "tb/sg13g2_slgcp_1.sv"
  printf "%s\n" "${sram_files[@]}" "${netlists[@]}"
  for extra in ${BENCH_EXTRA_FILES:-}; do echo "$extra"; done
  echo "$bench_file"
} > "$out/sources.f"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# Low C++ optimization for the netlists' large model
build_flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
             -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD
             --x-assign unique --x-initial unique
             -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
             --top-module "$bench_top" -o bench)

# An unchanged build is reused
stamp=$( { cat "$out/sources.f"; sha256sum $(cat "$out/sources.f" | grep -v '^-'); \
           echo "${build_flags[*]}"; verilator --version; } | sha256sum | cut -d' ' -f1)
start=$SECONDS
if [ -x "$out/obj/bench" ] && [ "$(cat "$out/build.stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "build: reused, inputs unchanged"
else
  rm -rf "$out/obj" "$out/build.stamp"
  echo "building $bench_top on the netlists with Verilator"
  verilator "${build_flags[@]}" -j "$jobs" --Mdir "$out/obj" -f "$out/sources.f" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "simulator build"; }
  [ -x "$out/obj/bench" ] || fail "the build wrote no bench"
  echo "$stamp" > "$out/build.stamp"
  echo "build: $((SECONDS - start)) s"
fi
[ $build_only -eq 0 ] || exit 0

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Every run starts from random flop and SRAM contents, with scan_en and
# test_mode held low by the bench. A run's own plusargs come last and win.
# run_one NAME CASES PLUSARGS
run_one() {
  local name=$1 case_dir=$2 plusargs=$3
  local log=$out/run.$name.log
  local start=$SECONDS
  local last verdict
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 $plusargs \
    +period_ns="$period" +cases="$case_dir" > "$log" 2>&1
  last=$(awk '/^- .*(Verilog \$finish|S i m u l a t i o n)/ { exit } NF && !/^FIGURE / { last = $0 } END { print last }' "$log")
  if grep -q "BENCH FAIL\|%Error\|%Fatal" "$log" || [ "$last" != "BENCH PASS" ]; then
    verdict="FAIL  $(grep -m1 "BENCH FAIL\|%Error\|%Fatal" "$log" || echo "$last")"
  else
    verdict=PASS
  fi
  printf "%-44s %6d s  %s\n" "$name" "$((SECONDS - start))" "$verdict"
}
export -f run_one
export out period

run_name() {
  sed -e 's/^+//' -e 's/ +/,/g' -e 's|/|_|g' <<< "$1"
}

# run_line N runs line N of the selected runs
run_line() {
  local run
  run=$(sed -n "${1}p" "$out/selected")
  run_one "$(run_name "$run")" "$cases" "$run"
}
export -f run_line run_name
export cases

printf "%s\n" "${runs[@]}" > "$out/selected"
start=$SECONDS
seq ${#runs[@]} | xargs -P "$jobs" -I{} bash -c 'run_line {}' | tee "$out/summary.txt"
echo "all runs: $((SECONDS - start)) s"

status=0
[ "$(grep -c . "$out/summary.txt")" -eq ${#runs[@]} ] || { echo "FAIL a run gave no verdict"; status=1; }
grep -q "FAIL" "$out/summary.txt" && status=1

# The workload run must give all three figures
for run in "${runs[@]}"; do
  case "$run" in *test=workload*) ;; *) continue ;; esac
  log=$out/run.$(run_name "$run").log
  for figure in block_cycles bank_latency_cycles bank_latency_spread_cycles; do
    grep -E "^FIGURE $figure [0-9]+$" "$log" || { echo "FAIL no FIGURE $figure in $log"; status=1; }
  done
done

# ------------------------------------------------------------------------------
# Negative test
# ------------------------------------------------------------------------------

# The first expected word of user 0 gets one bit flipped, so the workload must
# fail on that word alone.
if [ $bad -eq 1 ]; then
  bad_cases=$out/bad_cases
  rm -rf "$bad_cases"
  mkdir -p "$bad_cases"
  cp -r "$cases/workload" "$bad_cases/"
  python3 - "$bad_cases/workload/symbols.hex" <<'EOF' || fail "bad: case not changed"
import sys
path = sys.argv[1]
words = open(path).read().split()
for line, word in enumerate(words):
    if (int(word, 16) >> 21) & 0xF == 0:
        words[line] = f"{int(word, 16) ^ 1:08x}"
        print(f"bad: symbols.hex line {line} changed from {word} to {words[line]}")
        break
else:
    sys.exit("no symbol of user 0")
open(path, "w").write("\n".join(words) + "\n")
EOF
  run_one bad "$bad_cases" "+test=workload" | tee "$out/bad.txt"
  bad_log=$out/run.bad.log
  if ! grep -q FAIL "$out/bad.txt"; then
    echo "bad: FAIL, the changed word passed"
    status=1
  elif ! grep -q "^BENCH FAIL: symbol of user 0 differs" "$bad_log" \
       || [ "$(grep -c '^ERROR' "$bad_log")" -ne 1 ]; then
    echo "bad: FAIL, the bench did not fail on the changed word alone"
    grep -m3 '^ERROR' "$bad_log"
    status=1
  else
    echo "bad: PASS, $(grep -m1 '^ERROR' "$bad_log")"
  fi
fi

[ $status -eq 0 ] && echo "netlist bench: PASS" || echo "netlist bench: FAIL"
exit $status
