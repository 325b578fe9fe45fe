#!/usr/bin/env bash
# ==============================================================================
# scan_flush.sh
# Scan chain trace and shift-mode flush of placed netlists
# ==============================================================================
# Usage: scripts/scan_flush.sh [engine|top|all|bad]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

level=${1:-all}

# Other netlists or another output folder can be given from the environment
out=${SCAN_OUT:-build/scan}
engine_netlist=${ENGINE_NETLIST:-build/eddy_engine/placed.v}
top_netlist=${TOP_NETLIST:-build/eddy_pic/placed.v}
jobs=${SCAN_JOBS:-2}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

mkdir -p "$out"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Flops and gates come from the slow Liberty. Clock gates have no function
# there, so their model is written by hand.
cell_models() {
  local netlists=("$@")
  local models=$out/cells
  mkdir -p "$models"
  if [ ! -s "$models/cells.v" ] || [ "$cell_lib" -nt "$models/cells.v" ]; then
    yosys -q -l "$models/cells.log" \
      -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $models/cells.v" \
      || { echo "FAIL cell models from $cell_lib"; return 1; }
  fi

  # SRAMs are out of every chain, so empty shells are enough
  local srams
  srams=$(grep -ho 'RM_IHPSG13_[A-Za-z0-9_]*' "${netlists[@]}" | sort -u)
  local sram_libs=()
  for sram in $srams; do
    local lib=$kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
    [ -f "$lib" ] || { echo "FAIL no Liberty for $sram"; return 1; }
    sram_libs+=("$lib")
  done
  : > "$models/srams.v"
  if [ ${#sram_libs[@]} -gt 0 ]; then
    yosys -q -p "read_liberty -lib ${sram_libs[*]}; write_verilog -noattr -blackboxes $models/srams.v" \
      || { echo "FAIL SRAM shells"; return 1; }
  fi
}

# ------------------------------------------------------------------------------
# One level
# ------------------------------------------------------------------------------

# flush NAME TOP CHAIN_FILE NETLIST...
flush() {
  local name=$1 top=$2 chain_file=$3
  shift 3
  local netlists=("$@")
  local dir=$out/$name
  local start=$SECONDS
  local status=0

  for netlist in "${netlists[@]}" "$chain_file"; do
    [ -s "$netlist" ] || { echo "FAIL $name: missing $netlist"; return 1; }
  done
  rm -rf "$dir"
  mkdir -p "$dir/inputs"

  # The layout flow may rewrite its outputs at any time, so the trace and the
  # simulation both read one copy, taken once and recorded by checksum.
  local copies=()
  for netlist in "${netlists[@]}" "$chain_file"; do
    local copy
    copy=$dir/inputs/$(basename "$(dirname "$netlist")")_$(basename "$netlist")
    cp "$netlist" "$copy"
    copies+=("$copy")
  done
  chain_file=${copies[-1]}
  unset 'copies[-1]'
  netlists=("${copies[@]}")
  for netlist in "${netlists[@]}"; do
    tail -c 200 "$netlist" | grep -q endmodule || { echo "FAIL $name: $netlist is incomplete"; return 1; }
  done
  (cd "$dir/inputs" && sha256sum ./*) > "$dir/inputs.sha256"

  cell_models "${netlists[@]}" || return 1

  local trace_args=()
  for netlist in "${netlists[@]}"; do trace_args+=(--netlist "$netlist"); done
  python3 scripts/scan_flush_trace.py "${trace_args[@]}" --liberty "$cell_lib" \
    --top "$top" --chain-file "$chain_file" --out "$dir" > "$dir/trace.log" 2>&1
  local trace_status=$?
  grep -E '^(FAULT|trace:)' "$dir/trace.log"
  [ -s "$dir/chains.hex" ] || { tail -5 "$dir/trace.log"; echo "FAIL $name: trace wrote no chains"; return 1; }
  [ $trace_status -eq 0 ] || status=1

  # The netlists are large and each runs a few thousand cycles, so the C++
  # is compiled without optimization to save most of the build time.
  verilator --binary --timing -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --timescale 1ns/1ps --x-assign unique --x-initial unique \
    --top-module scan_flush_tb -I"$dir" -Mdir "$dir/obj" -o flush \
    "$out/cells/cells.v" "$out/cells/srams.v" scripts/scan_flush_cgate.sv \
    "${netlists[@]}" scripts/scan_flush_tb.sv > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; echo "FAIL $name: simulator build"; return 1; }
  local built=$SECONDS

  "$dir/obj/flush" +chains="$dir/chains.hex" +verilator+rand+reset+2 > "$dir/flush.log" 2>&1
  local sim_status=$?
  grep -E '^(chain|scan flush)' "$dir/flush.log"
  grep -q '^scan flush: .* 0 failed' "$dir/flush.log" || status=1
  [ $sim_status -eq 0 ] || status=1

  local verdict=PASS
  [ $status -eq 0 ] || verdict=FAIL
  echo "$name: $verdict  (build $((built - start)) s, flush $((SECONDS - built)) s)"
  return $status
}

run_engine() {
  flush engine eddy_engine build/eddy_engine/scan_chains.txt "$engine_netlist"
}

# The top's netlist holds the engines as blocks, so the engine's own placed
# netlist is read beside it.
run_top() {
  flush top eddy_pic build/eddy_pic/scan_chains.txt "$top_netlist" "$engine_netlist"
}

# ------------------------------------------------------------------------------
# Negative test
# ------------------------------------------------------------------------------

# A copy of the engine netlist with chains 0 and 1 crossed and chain 2 cut
# must fail on those three chains and on no other.
run_bad() {
  local dir=$out/bad
  rm -rf "$dir"
  mkdir -p "$dir/good"
  local source=$dir/placed.v
  cp "$engine_netlist" "$source"
  python3 scripts/scan_flush_trace.py --netlist "$source" --liberty "$cell_lib" \
    --top eddy_engine --out "$dir/good" > "$dir/good/trace.log" 2>&1 \
    || { tail -5 "$dir/good/trace.log"; echo "FAIL bad: the engine netlist does not trace clean"; return 1; }

  local broken=$dir/placed_broken.v
  python3 tests/cases/scan_bad/break_chains.py --chains "$dir/good/chains.json" \
    --netlist "$source" --out "$broken" || { echo "FAIL bad: netlist not broken"; return 1; }

  SCAN_OUT=$dir ENGINE_NETLIST=$broken "$0" engine | tee "$dir/run.log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ]; then
    echo "bad: FAIL, the broken chains passed"
    return 1
  fi
  local failing
  failing=$(grep -E '^chain .* FAIL' "$dir/run.log" | awk '{print $2}' | tr '\n' ' ')
  if [ "$failing" != "0 1 2 " ]; then
    echo "bad: FAIL, chains failing were '${failing}', not '0 1 2'"
    return 1
  fi
  echo "bad: PASS, the flush failed on chains 0, 1 and 2 only"
}

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

case $level in
  engine) run_engine ;;
  top)    run_top ;;
  all)    run_engine; engine_status=$?
          run_top; top_status=$?
          echo "scan flush summary: engine $([ $engine_status -eq 0 ] && echo PASS || echo FAIL)," \
               "top $([ $top_status -eq 0 ] && echo PASS || echo FAIL)"
          [ $engine_status -eq 0 ] && [ $top_status -eq 0 ] ;;
  bad)    run_bad ;;
  *)      echo "usage: $0 [engine|top|all|bad]"; exit 2 ;;
esac
