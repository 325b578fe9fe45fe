#!/usr/bin/env bash
# =============================================================================
# mutant_check.sh
# Runs the top-level testbench on a hand-mutated RTL copy
# =============================================================================
#
# Usage: scripts/mutant_check.sh [--survives] [--jobs N] [--out DIR]
#                                [--runs-from FILE] PATCH RUN...
#
# PATCH applies with patch -p1 to a copy of the repository's rtl/. A RUN is a
# run of the bench in design.json, or in FILE (designs/eddy_engine.json for
# the engine's own runs), named by a word of its plusargs (for example
# r5_slot), or "all". Every run is started twice, from the simulator's own
# random state and from all ones, as the sign-off draw does. By default every
# named run must fail on the mutant and pass on the clean copy. With
# --survives every named run must pass on the mutant.

set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

survives=0
jobs=5
out=build/mutants
patch_file=
runs_file=design.json
selected=()

while [ $# -gt 0 ]; do
  case "$1" in
    --survives) survives=1 ;;
    --jobs)     jobs=$2; shift ;;
    --out)      out=$2; shift ;;
    --runs-from) runs_file=$2; shift ;;
    -h|--help)  sed -n 7,18p "$0"; exit 0 ;;
    -*)         echo "unknown option $1" >&2; exit 2 ;;
    *)          if [ -z "$patch_file" ]; then patch_file=$1; else selected+=("$1"); fi ;;
  esac
  shift
done

if [ -z "$patch_file" ] || [ ${#selected[@]} -eq 0 ]; then
  echo "usage: scripts/mutant_check.sh [--survives] [--jobs N] [--out DIR] [--runs-from FILE] PATCH RUN..." >&2
  exit 2
fi
if [ ! -f "$patch_file" ]; then
  echo "patch $patch_file is missing" >&2
  exit 2
fi
command -v verilator > /dev/null || { echo "verilator is not installed" >&2; exit 2; }

name=$(basename "$patch_file" .patch)
work=$out/$name
rm -rf "$work"
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

[ -f "$runs_file" ] || { echo "run list $runs_file is missing" >&2; exit 2; }
mapfile -t all_runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$runs_file")
runs=()
for word in "${selected[@]}"; do
  found=0
  for run in "${all_runs[@]}"; do
    if [ "$word" = all ] || [[ " $run " == *"=$word "* ]] || [[ " $run " == *" +$word "* ]]; then
      runs+=("$run")
      found=1
    fi
  done
  if [ $found -eq 0 ]; then
    echo "no run of the bench is named $word" >&2
    exit 2
  fi
done
mapfile -t runs < <(printf "%s\n" "${runs[@]}" | awk '!seen[$0]++')

# -----------------------------------------------------------------------------
# Copies of the RTL
# -----------------------------------------------------------------------------

# The patch names files as rtl/..., so it applies in a folder that holds rtl/
cp -r rtl "$work/clean"
mkdir -p "$work/patched"
cp -r rtl "$work/patched/rtl"
if ! patch -p1 --quiet --batch --forward -d "$work/patched" < "$patch_file" > "$work/patch.log" 2>&1; then
  cat "$work/patch.log" >&2
  echo "patch $patch_file does not apply to rtl/" >&2
  exit 2
fi
mv "$work/patched/rtl" "$work/mutant"
rmdir "$work/patched"
if diff -rq rtl "$work/mutant" > /dev/null; then
  echo "patch $patch_file changes nothing" >&2
  exit 2
fi

# The draw reads the RTL without its assertions, so both copies lose them
python3 - "$work/clean" "$work/mutant" <<'EOF2'
import pathlib, re, sys
pattern = re.compile(r"\w+\s*:\s*assert\s+property\s*\(.*?\);", re.S)
for folder in sys.argv[1:]:
    for path in pathlib.Path(folder).glob("*.sv"):
        text = path.read_text()
        path.write_text(pattern.sub("", text))
EOF2
if grep -q "assert property" "$work"/clean/*.sv "$work"/mutant/*.sv; then
  echo "an assertion of the RTL was not removed" >&2
  exit 2
fi

# -----------------------------------------------------------------------------
# Builds
# -----------------------------------------------------------------------------

sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

sources() {
  python3 - "$1" "$sram_models" <<'EOF'
import json, sys
copy, srams = sys.argv[1], sys.argv[2]
top = json.load(open("design.json"))
lines = ["-DFUNCTIONAL", "tb/sg13g2_slgcp_1.sv"]
names = [m["name"] if isinstance(m, dict) else m for m in top.get("macros") or []]
models = [f"{srams}/{n}.v" for n in names if n.startswith("RM_IHPSG13_")]
if models:
    models += [f"{srams}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               f"{srams}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
lines += models
lines += [f.replace("rtl/", copy + "/", 1) for f in top["files"]]
lines += top["bench"]["files"]
print("\n".join(lines))
EOF
}

build() {
  local kind=$1
  sources "$work/$kind" > "$work/$kind.f"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
    --top-module eddy_pic_tb -o bench --Mdir "$work/obj_$kind" -j "$jobs" \
    -f "$work/$kind.f" > "$work/build_$kind.log" 2>&1
}

kinds=(mutant)
[ $survives -eq 0 ] && kinds+=(clean)
for kind in "${kinds[@]}"; do
  echo "building the $kind copy"
  build "$kind" || { tail -20 "$work/build_$kind.log" >&2; echo "build of the $kind copy failed" >&2; exit 2; }
done

# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

run_one() {
  local kind=$1 start=$2 plusargs=$3
  local tag log status
  tag=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$work/$kind.$start.$tag.log"
  local init=()
  [ "$start" = ones ] && init=(+verilator+rand+reset+1)
  # shellcheck disable=SC2086
  timeout 300 "$work/obj_$kind/bench" +verilator+seed+1 "${init[@]}" $plusargs +period_ns="$period" \
    > "$log" 2>&1 || true
  status=$(awk '/^- .*(Verilog \$finish|S i m u l a t i o n)/ { exit } NF && !/^FIGURE / { last = $0 } END { print last }' "$log")
  if grep -q "BENCH FAIL\|%Error\|%Fatal" "$log" || [ "$status" != "BENCH PASS" ]; then
    echo "$kind $start $tag FAIL $(grep -m1 "BENCH FAIL\|%Error\|%Fatal" "$log" || echo "no verdict")"
  else
    echo "$kind $start $tag PASS"
  fi
}
export -f run_one
export work period

for kind in "${kinds[@]}"; do
  for start in random ones; do
    for run in "${runs[@]}"; do
      printf "%s\t%s\t%s\n" "$kind" "$start" "$run"
    done
  done
done | xargs -P "$jobs" -d '\n' -I{} bash -c 'IFS=$'"'"'\t'"'"' read -r k s r <<< "$1"; run_one "$k" "$s" "$r"' _ {} \
  | sort > "$work/summary.txt"
cat "$work/summary.txt"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

expected=$(( ${#kinds[@]} * 2 * ${#runs[@]} ))
if [ "$(wc -l < "$work/summary.txt")" -ne "$expected" ]; then
  echo "MUTANT CHECK FAIL: $expected results expected, $(wc -l < "$work/summary.txt") found"
  exit 1
fi

verdict=0
for run in "${runs[@]}"; do
  tag=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  if [ $survives -eq 1 ]; then
    if grep -q "^mutant [a-z]* $tag FAIL" "$work/summary.txt"; then
      echo "$name: $tag fails on the mutant, which was to survive"
      verdict=1
    fi
  else
    if grep -q "^clean [a-z]* $tag FAIL" "$work/summary.txt"; then
      echo "$name: $tag fails on the clean copy"
      verdict=1
    fi
    if ! grep -q "^mutant [a-z]* $tag FAIL" "$work/summary.txt"; then
      echo "$name: $tag passes on the mutant from both starts"
      verdict=1
    fi
  fi
done

if [ $verdict -eq 0 ]; then
  echo "MUTANT CHECK PASS: $name, ${#runs[@]} run(s)"
else
  echo "MUTANT CHECK FAIL: $name"
fi
exit $verdict
