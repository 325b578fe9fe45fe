#!/usr/bin/env bash
# =============================================================================
# overload.sh
# Overload runs replayed through the model
# =============================================================================
# Usage: scripts/overload.sh [--rtl DIR] [--netlist] [--bad] [--jobs N] [--out DIR] [CASE ...]
#
# CASE is rate, return or reset (default all three). --rtl builds the bench
# on another RTL folder, --netlist compares the routed netlists' ports with
# the RTL runs (TOP_NETLIST, ENGINE_NETLIST), and --bad must fail on altered
# inputs.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
netlist=0
bad=0
jobs=${JOBS:-3}
out=
cases=()
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)     rtl=$2; shift ;;
    --netlist) netlist=1 ;;
    --bad)     bad=1 ;;
    --jobs)    jobs=$2; shift ;;
    --out)     out=$2; shift ;;
    -h|--help) sed -n 6,11p "$0"; exit 0 ;;
    rate|return|reset) cases+=("$1") ;;
    *)         echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done
[ ${#cases[@]} -gt 0 ] || cases=(rate return reset)
tag=$(IFS=_; echo "${cases[*]}")
[ $bad -eq 0 ] || tag=bad_$tag
out=${out:-build/overload/$tag}

fail() { echo "FAIL overload: $*"; exit 1; }

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# r5_overload's reads of PERIOD_DROPS hold the drops at 8 cycles a sample
# alone, so r5_rate, which reads none, takes the other spacings.
#
# The return case keeps 8 cycles a sample up to the start of block 32 of
# r5_overload, after its last register write, and 16 cycles from there on
return_line=16384

runs=()
for name in "${cases[@]}"; do
  case $name in
    rate)
      runs+=("rate:+test=r5_overload +spacing=8 +overload")
      if [ $bad -eq 0 ]; then
        for spacing in 8 9 10; do runs+=("rate:+test=r5_rate +spacing=$spacing +overload"); done
      fi ;;
    return) runs+=("return:+test=r5_overload +spacing=8 +spacing_until=$return_line +overload") ;;
    reset)  runs+=("reset:+test=overload_reset +spacing=8 +overload") ;;
  esac
done

replay=scripts/overload_replay.py
[ -f "$replay" ] || fail "missing $replay"
for run in "${runs[@]}"; do
  test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "${run#*:}")
  [ -s "tests/cases/$test/params.hex" ] || fail "missing case tests/cases/$test"
done

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

[ -f "$rtl/top_seq.sv" ] || fail "no top_seq.sv in $rtl"
rtl=$(cd "$rtl" && pwd)
defines=()
if ! grep -qw drop "$rtl/top_seq.sv"; then
  echo "$rtl/top_seq.sv has no drop logic: the probe reports no drop"
  defines=(OVERLOAD_NO_DROP)
fi
python3 - "$rtl" "$out/design.json" "${defines[@]}" <<'EOF' || fail "design description not written"
import json, os, sys
rtl, path, defines = sys.argv[1], sys.argv[2], sys.argv[3:]
top = json.load(open('design.json'))
top['files'] = [os.path.join(rtl, os.path.basename(f)) if f.startswith('rtl/') else f for f in top['files']]
missing = [f for f in top['files'] if not os.path.isfile(f)]
if missing:
    sys.exit('missing ' + ' '.join(missing))
top['defines'] = (top.get('defines') or []) + defines
json.dump(top, open(path, 'w'), indent=2)
EOF

run_args=()
for run in "${runs[@]}"; do run_args+=(--plusargs "${run#*:}"); done
start=$SECONDS
tb/run_bench.sh --design "$out/design.json" --out "$out/rtl" --jobs "$jobs" \
  --check scripts/overload_probe.sv "${run_args[@]}" > "$out/bench.log" 2>&1
[ -x "$out/rtl/obj/bench" ] || { tail -5 "$out/bench.log"; fail "bench build"; }
echo "bench build and runs: $((SECONDS - start)) s"

# -----------------------------------------------------------------------------
# Checks of one run
# -----------------------------------------------------------------------------

log_of() {
  echo "$1/run.$(sed -e 's/^+//' -e 's/ +/,/g' -e 's|/|_|g' <<< "$2").log"
}

# Probe lines up to the end of the symbol check, without their prefix. The
# reset trials that follow in a reset case are left out.
probe_lines() {
  awk '/ symbols checked in / { exit } /^OVERLOAD / { sub(/^OVERLOAD /, ""); print }' "$1"
}

# check NAME PLUSARGS LOG PROBE: prints one line and returns 1 on a failure
check() {
  local name=$1 plusargs=$2 log=$3 probe=$4
  local test case_dir status drops counted resets replay_log problems=()
  test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$plusargs")
  case_dir=tests/cases/$test
  replay_log=${probe%.txt}.replay.log

  # A bench that failed but reached its end is checked on, so that every
  # failure shows
  grep -q '^BENCH PASS' "$log" || problems+=("$(grep -m1 'BENCH FAIL\|%Error\|%Fatal' "$log" || echo 'no verdict')")
  status=$(sed -n 's/^STATUS 0x\([0-9a-f]*\)$/\1/p' "$log")
  counted=$(sed -n 's/^PERIOD_DROPS \([0-9]*\)$/\1/p' "$log")
  if [ -z "$status" ] || [ -z "$counted" ]; then
    echo "${problems[0]:-no STATUS or PERIOD_DROPS read}"
    return 1
  fi
  [ -s "$probe" ] || { echo "the probe printed nothing"; return 1; }

  if ! python3 "$replay" --timing "$probe" "$case_dir" > "$replay_log" 2>&1; then
    problems+=("replay: $(grep -m1 'FAIL' "$replay_log" || tail -1 "$replay_log")")
  fi

  # Drops since the last core reset, which clears the count
  drops=$(awk '$1 == "reset" { n = 0 } $1 == "drop" { n++ } END { print n + 0 }' "$probe")
  [ "$drops" -le 4095 ] || drops=4095
  resets=$(grep -c '^reset' "$probe")
  (( (0x$status & 0xC) == 0x4 )) || problems+=("STATUS 0x$status, expected overrun set and fifo_overflow clear")
  [ "$counted" -eq "$drops" ] \
    || problems+=("PERIOD_DROPS $counted, but the probe counts $drops since the last core reset")

  case $name in
    rate)
      if [[ $plusargs == *"+spacing=8 "* ]] && ! grep -q '^drop ' "$probe"; then
        problems+=("no period dropped at 8 cycles a sample")
      fi ;;
    return)
      # Every block from the first one whose samples all come 16 cycles apart
      # must be sent, so no period from that block on may be dropped
      local first block late
      first=$(grep -m1 -n '^1' "$case_dir/samples.hex" | cut -d: -f1)
      block=$(( (return_line - first + 1 + 511) / 512 ))
      late=$(awk -v block="$block" '$1 == "drop" && $2 >= block { print $2; exit }' "$probe")
      if ! grep -q '^drop ' "$probe"; then
        problems+=("no period dropped before the return to 16 cycles")
      elif [ -n "$late" ]; then
        problems+=("period $late dropped after the return to 16 cycles, which loses block $late")
      fi
      if ! awk '$1 == "due" { due[$2] = $3 } $1 == "start" { last = $2; start = $3 }
                END { exit !(last != "" && start == due[last]) }' "$probe"; then
        problems+=("the last period did not start when it fell due, so the return did not end the overload")
      fi ;;
    reset)
      # The reset must come while a period waits, with drops before and after it
      local waiting
      waiting=$(awk '$1 == "due" { due[$2] = $3 } $1 == "start" { ran[$2] = 1 } $1 == "drop" { ran[$2] = 1 }
                     $1 == "reset" { for (p in due) if (due[p] <= $2 && !ran[p]) print p; exit }' "$probe")
      if [ "$resets" -ne 1 ]; then
        problems+=("$resets core resets in the run, expected 1")
      elif [ -z "$waiting" ]; then
        problems+=("no period waited at the core reset")
      fi
      awk '$1 == "reset" { exit } $1 == "drop" { found = 1 } END { exit !found }' "$probe" \
        || problems+=("no period dropped before the core reset")
      awk '$1 == "reset" { after = 1 } $1 == "drop" && after { found = 1 } END { exit !found }' "$probe" \
        || problems+=("no period dropped after the core reset")
      ;;
  esac

  if [ ${#problems[@]} -gt 0 ]; then
    (IFS=';'; echo "${problems[*]}" | sed 's/;/; /g')
    return 1
  fi
  echo "$(grep -c '^symbol ' "$probe") symbols," \
    "drops [$(awk '$1 == "drop" { printf "%s%s", sep, $2; sep = " " }' "$probe")]," \
    "STATUS 0x$status, PERIOD_DROPS $counted, $(tail -1 "$replay_log")"
}

# -----------------------------------------------------------------------------
# Runs on the RTL
# -----------------------------------------------------------------------------

status=0
for run in "${runs[@]}"; do
  name=${run%%:*}
  plusargs=${run#*:}
  log=$(log_of "$out/rtl" "$plusargs")
  [ -e "$log" ] || { echo "$name $plusargs: no log"; status=1; continue; }
  probe=${log%.log}.txt
  probe_lines "$log" > "$probe"
  if [ $bad -eq 0 ]; then
    if line=$(check "$name" "$plusargs" "$log" "$probe"); then line="PASS, $line"; else line="FAIL, $line"; status=1; fi
    echo "$name, ${plusargs#+test=}: $line"
  fi
done

# -----------------------------------------------------------------------------
# Altered inputs
# -----------------------------------------------------------------------------

# Each run is first checked as it is and must pass. Then one drop is left
# out, one symbol word is changed, PERIOD_DROPS is raised by one and STATUS
# shows a lost sample. The return case also takes its return at the block
# of its first drop, and its last period starts a cycle late. Each must
# fail for its own reason.
if [ $bad -eq 1 ]; then
  for run in "${runs[@]}"; do
    name=${run%%:*}
    plusargs=${run#*:}
    log=$(log_of "$out/rtl" "$plusargs")
    probe=${log%.log}.txt
    line=$(check "$name" "$plusargs" "$log" "$probe") || { echo "bad: $name must pass unaltered: $line"; status=1; continue; }

    # alter WHAT PROBE LOG REASON: the check must fail for REASON
    alter() {
      local what=$1 file=$2 altered_log=$3 reason=$4 result
      if result=$(check "$name" "$plusargs" "$altered_log" "$file"); then
        echo "bad: $name with $what passed: $result"; status=1
      elif [[ $result != *"$reason"* ]]; then
        echo "bad: $name with $what failed for another reason: $result"; status=1
      else
        echo "bad: $name with $what: $result"
      fi
    }

    # The last drop goes, and PERIOD_DROPS agrees, so that only the replay can see it
    altered=${probe%.txt}
    awk '{ line[NR] = $0 } $1 == "drop" { last = NR } END { for (n = 1; n <= NR; n++) if (n != last) print line[n] }' \
      "$probe" > "$altered.one_drop_fewer.txt"
    fewer=$(awk '$1 == "reset" { n = 0 } $1 == "drop" { n++ } END { print n + 0 }' "$altered.one_drop_fewer.txt")
    sed "s/^PERIOD_DROPS .*/PERIOD_DROPS $fewer/" "$log" > "${log%.log}.drops_lowered.log"
    alter "one drop fewer" "$altered.one_drop_fewer.txt" "${log%.log}.drops_lowered.log" "replay:"

    python3 - "$probe" "$altered.symbol_changed.txt" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split('\n')
symbols = [n for n, line in enumerate(lines) if line.startswith('symbol ')]
index = symbols[len(symbols) // 2]
lines[index] = 'symbol 0x%08x' % (int(lines[index].split()[1], 16) ^ 1)
open(sys.argv[2], 'w').write('\n'.join(lines))
EOF
    alter "a symbol word changed" "$altered.symbol_changed.txt" "$log" "replay:"

    awk '/^PERIOD_DROPS / { $2 = $2 + 1 } { print }' "$log" > "${log%.log}.drops_raised.log"
    alter "PERIOD_DROPS raised by one" "$probe" "${log%.log}.drops_raised.log" "PERIOD_DROPS"

    sed 's/^STATUS 0x.*/STATUS 0x0000000c/' "$log" > "${log%.log}.overflow.log"
    alter "STATUS.fifo_overflow set" "$probe" "${log%.log}.overflow.log" "fifo_overflow clear"

    if [ "$name" = return ]; then
      first_drop=$(awk '$1 == "drop" { print $2; exit }' "$probe")
      saved=$return_line
      return_line=$((512 * first_drop))
      alter "the return at sample line $return_line" "$probe" "$log" "after the return"
      return_line=$saved

      awk '{ line[NR] = $0 } $1 == "start" { last = NR } END {
             for (n = 1; n <= NR; n++) { if (n == last) { split(line[n], f); print f[1], f[2], f[3] + 1 } else print line[n] } }' \
        "$probe" > "$altered.late_start.txt"
      alter "the last period started a cycle late" "$altered.late_start.txt" "$log" "did not end the overload"
    fi
  done
fi

# -----------------------------------------------------------------------------
# Routed netlists
# -----------------------------------------------------------------------------

# The netlists run the same plusargs from a random start, and their symbol
# words, STATUS, PERIOD_DROPS and verdict must equal those of the RTL runs,
# which the model checked
if [ $netlist -eq 1 ]; then
  start=$SECONDS
  scripts/netlist_bench.sh --build-only --jobs "$jobs" --out "$out/netlist" > "$out/netlist_build.log" 2>&1 \
    || { tail -5 "$out/netlist_build.log"; fail "netlist bench build"; }
  echo "netlist build: $((SECONDS - start)) s"
  period=$(sed -n 's/.*"period_ns": \([0-9.]*\).*/\1/p' design.json | head -1)
  printf "%s\n" "${runs[@]}" | xargs -P "$jobs" -I{} bash -c '
    run=$1; plusargs=${run#*:}
    name=$(sed -e "s/^+//" -e "s/ +/,/g" -e "s|/|_|g" <<< "$plusargs")
    "$2/netlist/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 $plusargs +period_ns=$3 \
      > "$2/netlist/run.$name.log" 2>&1' _ {} "$out" "$period"
  for run in "${runs[@]}"; do
    name=${run%%:*}
    plusargs=${run#*:}
    rtl_log=$(log_of "$out/rtl" "$plusargs")
    net_log=$(log_of "$out/netlist" "$plusargs")
    ports() { grep '^SYMBOL \|^STATUS \|^PERIOD_DROPS \|^BENCH ' "$1"; }
    if ! grep -q '^BENCH ' "$net_log"; then
      echo "netlist ${plusargs#+test=}: $(grep -m1 '%Error\|%Fatal' "$net_log" || echo 'no verdict')"; status=1
    elif ! diff <(ports "$rtl_log") <(ports "$net_log") > "${net_log%.log}.diff"; then
      echo "netlist ${plusargs#+test=}: differs from the RTL, first $(grep -m1 '^[<>]' "${net_log%.log}.diff")"; status=1
    else
      echo "netlist ${plusargs#+test=}: $(grep -c '^SYMBOL ' "$net_log") symbol words, STATUS, PERIOD_DROPS" \
        "and verdict as the RTL"
    fi
  done
fi

if [ $bad -eq 1 ]; then
  [ $status -eq 0 ] && echo "overload bad: PASS, every altered input fails" || echo "overload bad: FAIL"
else
  [ $status -eq 0 ] && echo "overload: PASS" || echo "overload: FAIL"
fi
exit $status
