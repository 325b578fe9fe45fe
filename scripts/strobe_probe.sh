#!/usr/bin/env bash
# =============================================================================
# strobe_probe.sh
# Bench runs with the strobe bookkeeping probe bound in
# =============================================================================
# Usage: scripts/strobe_probe.sh [--bad] [RUN ...]
#
# --bad runs strobe_idle on a copy of the RTL whose set gate also needs the
# busy flag, which the probe must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

bad=0
if [ "${1:-}" = --bad ]; then
  bad=1
  shift
fi
out=${OUT:-build/strobe_probe}
[ $bad -eq 0 ] || out=${OUT:-build/strobe_probe_bad}
probe=scripts/strobe_probe.sv
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cases=$out/cases
if [ $bad -eq 1 ]; then
  runs=("+cases=$cases +test=strobe_idle")
elif [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=("+test=reset_core" "+test=reset_core +pending_access"
        "+test=reset_min +min_reset +verilator+rand+reset+2 +verilator+seed+5" "+test=config"
        "+cases=$cases +test=strobe_idle")
fi

fail() { echo "FAIL strobe probe: $*"; exit 1; }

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

# Bad copy: the set bookkeeping is clocked only in a pass, so idle strobes miss it
if [ $bad -eq 1 ]; then
  sed 's/assign set_enable = ctl_strobe || !rst_n;/assign set_enable = (ctl_strobe \&\& pass_busy) || !rst_n;/' \
    rtl/eng_cfg.sv > "$out/eng_cfg.sv"
  cmp -s rtl/eng_cfg.sv "$out/eng_cfg.sv" && fail "the bad copy of rtl/eng_cfg.sv is unchanged"
  sed -i "s|^rtl/eng_cfg.sv$|$out/eng_cfg.sv|" "$out/sources.f"
  grep -q "^$out/eng_cfg.sv$" "$out/sources.f" || fail "design.json lists no rtl/eng_cfg.sv"
fi

# Case with a commit, none, then a changed commit after a core reset
python3 scripts/strobe_case.py "$cases" > "$out/case.log" 2>&1 || { cat "$out/case.log"; fail "case not written"; }

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
  --top-module eddy_pic_tb -o bench --Mdir "$out/obj" -j "${JOBS:-4}" \
  -f "$out/sources.f" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build failed"; }

# Bad copy: the idle strobes must show mismatches
if [ $bad -eq 1 ]; then
  run=${runs[0]}
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's|/|_|g')
  log="$out/run.$name.log"
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $run +period_ns=8.138 > "$log" 2>&1 || true
  engines=$(grep -c '^PROBE strobe .* strobes ' "$log" || true)
  [ "$engines" -eq 4 ] || fail "bad copy: $engines engines reported, 4 expected, see $log"
  mismatches=$(awk '/^PROBE strobe .* strobes /{for(i=1;i<NF;i++) if($i=="mismatches") s+=$(i+1)} END{print s+0}' "$log")
  [ "$mismatches" -gt 0 ] || fail "the copy whose set gate needs the busy flag gave no mismatch"
  echo "strobe probe bad: PASS, $mismatches mismatches after idle strobes; $(grep -m1 '^BENCH' "$log" || echo 'no bench verdict')"
  exit 0
fi

# Runs
found=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's|/|_|g')
  log="$out/run.$name.log"
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $run +period_ns=8.138 > "$log" 2>&1 || fail "$name exited non-zero"
  grep -q '^BENCH PASS' "$log" || fail "$name did not pass"
  engines=$(grep -c '^PROBE strobe .* strobes ' "$log" || true)
  [ "$engines" -eq 4 ] || fail "$name: $engines engines reported, 4 expected"
  awk -v name="$name" '
    /^PROBE strobe .* strobes / {
      for (i = 1; i < NF; i++) {
        if ($i == "idle")       idle += $(i + 1)
        if ($i == "mismatches") bad  += $(i + 1)
        if ($i == "sequence")   seq  += $(i + 1)
        if ($i == "idle_commits") commits += $(i + 1)
      }
    }
    END {
      printf "%-60s idle strobes %d, idle commits %d, mismatches %d, sequence %d\n", name, idle, commits, bad, seq
      exit (bad == 0) ? 0 : 1
    }' "$log" || fail "$name: bookkeeping differs after a strobe"
  idle=$(awk '/^PROBE strobe .* strobes /{for(i=1;i<NF;i++) if($i=="idle") s+=$(i+1)} END{print s+0}' "$log")
  [ "$idle" -gt 0 ] || fail "$name: no strobe fell in an idle cycle"
  sequence=$(awk '/^PROBE strobe .* strobes /{for(i=1;i<NF;i++) if($i=="sequence") s+=$(i+1)} END{print s+0}' "$log")
  found=$((found + sequence))
  case "$run" in
    *strobe_idle*) [ "$sequence" -gt 0 ] || fail "$name: the reset, commit, no commit, changed commit order was not seen" ;;
  esac
done
echo "strobe probe: reset, commit, no commit, changed commit found in $found engine resets; logs in $out"
