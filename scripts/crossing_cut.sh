#!/usr/bin/env bash
# =============================================================================
# crossing_cut.sh
# Register crossing cut by a reset, with unequal path delays
# =============================================================================
# Usage: scripts/crossing_cut.sh [--rtl DIR | --bad] [--out DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

# --rtl takes top_cfg.sv and the two cells it uses from another rtl folder
rtl=rtl
mode=rtl
out=
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$2; mode=other; shift ;;
    --bad) mode=bad ;;
    --out) out=$2; shift ;;
    *)     echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done
out=${out:-build/crossing_cut/$mode}
bench=tb/crossing_cut_tb.sv

fail() { echo "FAIL crossing cut: $*"; exit 1; }

for file in "$rtl/top_cfg.sv" "$rtl/eddy_sync.sv" "$rtl/eddy_clock_gate.sv" "$bench" tb/sg13g2_slgcp_1.sv; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Bad copy
# -----------------------------------------------------------------------------

# The held word and the read word get their resets back, as in release
# 1.2, and the run must fail
source=$rtl/top_cfg.sv
if [ "$mode" = bad ]; then
  source=$out/top_cfg_reset.sv
  held='s/  always_ff \@\(posedge cfg_clk\) begin\n    if \((!cross_req[^\n]*)\n      hold_we/'
  held+='  always_ff \@(posedge cfg_clk or negedge cfg_rst_n) begin\n    if (!cfg_rst_n) begin\n'
  held+='      hold_we    <= 1\x27b0;\n      hold_addr  <= 12\x27d0;\n      hold_wdata <= 32\x27d0;\n'
  held+='    end else if ($1\n      hold_we/;'
  read='s/  always_ff \@\(posedge rdata_clk\) begin\n    if \(take_ack\) begin/'
  read+='  always_ff \@(posedge rdata_clk or negedge rst_n) begin\n    if (!rst_n) begin\n'
  read+='      core_rdata <= 32\x27d0;\n    end else if (take_ack) begin/;'
  perl -0pe "$held $read" "$rtl/top_cfg.sv" > "$source"
  [ "$(diff "$rtl/top_cfg.sv" "$source" | grep -c '^>')" -eq 10 ] || fail "the bad copy of $rtl/top_cfg.sv is not as meant"
fi

# -----------------------------------------------------------------------------
# Delayed copy
# -----------------------------------------------------------------------------

# The core side's reads of the held word and cfg_clk's read of the core's
# read word are moved onto delayed nets. The write bit and the region and
# engine bits of the address come 2.0 ns late, the local address and data
# 0.3 ns. The read word's bit b comes 0.2 + 0.6 * (b mod 12) ns late, up to
# 6.8 ns, within the constraints' bound of 8 ns on both crossings.
python3 - "$source" "$out/top_cfg.sv" <<'PY' || fail "the delayed copy was not written"
import re
import sys

source, target = sys.argv[1:]
held = re.compile(r'\bhold_(we|addr|wdata)\b')
late = '''
  // Delayed views of the crossing words
  logic        hold_we_late;
  logic [11:0] hold_addr_late;
  logic [31:0] hold_wdata_late;
  logic [31:0] core_rdata_late;

  always @(hold_we) hold_we_late <= #(2.0) hold_we;

  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_addr_late
    always @(hold_addr[bit_index])
      hold_addr_late[bit_index] <= #(bit_index >= 8 ? 2.0 : 0.3) hold_addr[bit_index];
  end

  always @(hold_wdata) hold_wdata_late <= #(0.3) hold_wdata;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_rdata_late
    always @(core_rdata[bit_index])
      core_rdata_late[bit_index] <= #(0.2 + 0.6 * (bit_index % 12)) core_rdata[bit_index];
  end
'''

lines = []
declared = None
reads = 0
taken = 0
for line in open(source).read().split('\n'):
    code, sep, comment = line.partition('//')
    if re.match(r'\s*logic\b', code) and (held.search(code) or re.search(r'\bcore_rdata\b', code)):
        lines.append(line)
        declared = len(lines)
        continue
    if not re.match(r'\s*hold_(we|addr|wdata)\s*<=', code):
        code, count = held.subn(lambda match: match.group(0) + '_late', code)
        reads += count
    if re.search(r'\bcfg_rdata\s*<=\s*core_rdata\b', code):
        code = re.sub(r'\bcore_rdata\b', 'core_rdata_late', code)
        taken += 1
    lines.append(code + sep + comment)

if declared is None:
    sys.exit('no declaration of the held word or the read word in ' + source)
if reads == 0:
    sys.exit('no read of the held word in ' + source)
if taken != 1:
    sys.exit('%d reads of core_rdata into cfg_rdata in %s, expected 1' % (taken, source))
lines[declared:declared] = late.split('\n')
open(target, 'w').write('\n'.join(lines))
print('%d reads of the held word and %d of the read word delayed' % (reads, taken))
PY

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

# A version whose port registers clear at a clock edge has a port for it
defines=()
grep -q '\bcfg_port_rst_n\b' "$out/top_cfg.sv" && defines+=(+define+PORT_RESET)

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module crossing_cut_tb -o bench --Mdir "$out/obj" -j "${JOBS:-2}" "${defines[@]}" \
  tb/sg13g2_slgcp_1.sv "$rtl/eddy_clock_gate.sv" "$rtl/eddy_sync.sv" "$out/top_cfg.sv" "$bench" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build failed"; }

start=$SECONDS
"$out/obj/bench" > "$out/run.log" 2>&1 || true
elapsed=$((SECONDS - start))
log=$out/run.log

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

writes=$(grep -c '^CUT write ' "$log" || true)
reads=$(grep -c '^CUT read ' "$log" || true)
grep '^take edge\|^capture edge\|^crossing cut:' "$log" || true
echo "write outcomes:"
sed -n 's/^CUT write \(0x[0-9a-f]*\) .*ns from the take edge:/  \1:/p' "$log" | sort | uniq -c
echo "read outcomes:"
sed -n 's/^CUT read \(0x[0-9a-f]*\), .*, \([a-z0-9 ]*\)$/  \1: \2/p' "$log" | sort | uniq -c

if [ "$mode" = bad ]; then
  grep -q '^CROSSING CUT PASS' "$log" && fail "bad: the copy with the resets passed"
  finger='^ERROR write 0x580 <= 0x00000001 .*: engine 1 0x00 <= 0x00000000,'
  grep -q "$finger" "$log" || fail "bad: no write of 0 to engine 1's FINGER_0, see $log"
  grep -q '^ERROR read .* returned ' "$log" || fail "bad: no mixed read word, see $log"
  grep -m1 '^ERROR write' "$log"
  grep -m1 '^ERROR read' "$log"
  echo "crossing cut bad: PASS, the resets of the held word and the read word fail ($elapsed s)"
  exit 0
fi

[ "$writes" -eq 72 ] && [ "$reads" -eq 182 ] \
  || fail "$writes write and $reads read points parsed in $log, 72 and 182 expected"
if ! grep -q '^CROSSING CUT PASS' "$log"; then
  grep '^ERROR' "$log" | head -10
  fail "$(grep -m1 '^CROSSING CUT FAIL\|%Error' "$log" || echo "no verdict in $log")"
fi
echo "crossing cut: PASS on $rtl/top_cfg.sv, 72 write and 182 read points, $elapsed s; log $log"
