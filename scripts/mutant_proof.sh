#!/usr/bin/env bash
# =============================================================================
# mutant_proof.sh
# Proves a hand-made mutant of one RTL module equivalent
# =============================================================================
#
# Usage: scripts/mutant_proof.sh [--out DIR] PATCH
#
# PATCH changes one file rtl/NAME.sv, whose module NAME is proved equivalent
# to its patched copy by induction in Yosys. The clock gates are modelled as
# the free-running clock, which suits a change to the logic between flops.

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/mutant_proofs
patch_file=

while [ $# -gt 0 ]; do
  case "$1" in
    --out)     out=$2; shift ;;
    -h|--help) sed -n 7,11p "$0"; exit 0 ;;
    -*)        echo "unknown option $1" >&2; exit 2 ;;
    *)         patch_file=$1 ;;
  esac
  shift
done

if [ -z "$patch_file" ] || [ ! -f "$patch_file" ]; then
  echo "usage: scripts/mutant_proof.sh [--out DIR] PATCH (an existing file)" >&2
  exit 2
fi
command -v yosys > /dev/null || { echo "yosys is not installed" >&2; exit 2; }

mapfile -t files < <(sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' "$patch_file" | sort -u)
if [ ${#files[@]} -ne 1 ]; then
  echo "patch $patch_file must change exactly one file of rtl/, it changes ${#files[@]}" >&2
  exit 2
fi
module=$(basename "${files[0]}" .sv)

name=$(basename "$patch_file" .patch)
work=$out/$name
rm -rf "$work"
mkdir -p "$work/copy/rtl"
cp "${files[0]}" "$work/copy/rtl/"
if ! patch -p1 --quiet --batch --forward -d "$work/copy" < "$patch_file" > "$work/patch.log" 2>&1; then
  cat "$work/patch.log" >&2
  echo "patch $patch_file does not apply to ${files[0]}" >&2
  exit 2
fi

cp "${files[0]}" "$work/gold.sv"
sed "s/^module $module\b/module ${module}_mutant/" "$work/copy/rtl/$module.sv" > "$work/gate.sv"
if ! grep -q "^module ${module}_mutant\b" "$work/gate.sv"; then
  echo "${files[0]} holds no module $module" >&2
  exit 2
fi

cat > "$work/gate_model.sv" <<'EOF'
module eddy_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
EOF

cat > "$work/proof.ys" <<EOF
read_slang --top $module --top ${module}_mutant -j 1 --ignore-timing --ignore-assertions gate_model.sv gold.sv gate.sv
proc
flatten $module ${module}_mutant
async2sync
equiv_make $module ${module}_mutant equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
EOF

if (cd "$work" && timeout 600 yosys -q -l proof.log proof.ys > /dev/null 2>&1); then
  grep "equiv cells in\|are proven" "$work/proof.log" | sed 's/^ *//'
  echo "MUTANT PROOF PASS: $name leaves $module equivalent"
  exit 0
fi
grep -m3 "ERROR\|nproven" "$work/proof.log" | sed 's/^ *//' || true
echo "MUTANT PROOF FAIL: $name changes $module, or the proof did not finish"
exit 1
