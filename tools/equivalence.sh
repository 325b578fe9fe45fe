#!/bin/bash
# ==============================================================================
# equivalence.sh
# eqcheck proof of a netlist against the RTL
# ==============================================================================

set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with every input one folder below.
dir=$(realpath -m "$EQ_DIR")
rm -rf "$dir"
mkdir -p "$dir/in"

lib_args=()
for lib in $EQ_LIBS; do lib_args+=(--lib "$lib"); done

# Scan outputs exist only once the chains are stitched
env TMPDIR=/tmp gatesyn ref --threads "$THREADS" --top "$EQ_TOP" "${lib_args[@]}" \
    --remove-port scan_out --findings "$dir/in/ref.found" -o "$dir/in/ref.v" $EQ_RTL \
    > "$dir/ref.log" 2>&1 || { tail -20 "$dir/ref.log"; exit 1; }

python3 - "$EQ_NETLIST" "$dir/in/net.v" "$EQ_TOP" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
ports = [p.strip() for p in head.group(1).split(',')]
kept = [p for p in ports if p != 'scan_out']
text = text[:head.start(1)] + ', '.join(kept) + text[head.end(1):]
text, count = re.subn(r'\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;', r'wire\1 scan_out;', text)
if count != 1:
    sys.exit('scan_out declaration not found in ' + source)
open(target, 'w').write(text)
PYTHON

cp -r "$EQ_STAGES" "$dir/in/st"

# An x that the reference names may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$dir/in/ref.found"; then
    golden_x=dont_care
fi

liberty=""
for lib in $EQ_LIBS; do liberty+="'$lib', "; done
clocks=""
for clock in $EQ_CLOCKS; do clocks+="'$clock', "; done

cat > "$dir/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
constants: {scan_en: 0}
reset: {$EQ_RESET: 0}
reset_cycles: 2
unset_registers: chosen_after_reset
hints: ['in/st']
threads: $THREADS
budget_wall_s: $EQ_BUDGET
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML
if [ "$(echo $EQ_CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off" >> "$dir/job.yaml"
fi

cd "$dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence: eqcheck exit $status, not proved"
    exit 1
fi
echo "equivalence: proved"
