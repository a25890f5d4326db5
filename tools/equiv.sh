#!/usr/bin/env bash
# usage: equiv.sh NETLIST HINTS WORK TOP RULES RTL..., RULES empty for the RTL default
set -euo pipefail

netlist=$(realpath "$1")
hints=$(realpath "$2")
top=$4
rules=$5
mkdir -p "$3"
work=$(realpath "$3")
shift 5
sources=()
for source in "$@"; do sources+=("$(realpath "$source")"); done
libraries=()
for library in $EQUIV_LIBS; do libraries+=("$(realpath "$library")"); done

# eqcheck refuses links in its paths and inputs in its own folder
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

library_words=()
for library in "${libraries[@]}"; do library_words+=(--lib "$library"); done

# the scan outputs carry the chains in a stitched netlist, and a tied 0 in the RTL
parameters=()
if [ -n "$rules" ]; then parameters=(-G "RULES=$rules"); fi
gatesyn ref --top "$top" "${parameters[@]}" --remove-port scan_out "${library_words[@]}" \
  -o in/reference.v "${sources[@]}" 2> reference.log

python3 - "$netlist" in/netlist.v <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text = re.sub(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
EOF

library_list=""
for library in "${libraries[@]}"; do library_list+="'$library', "; done

cat > job.yaml <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_link, clk_fab]
control_rule: off
constants: {scan_en: 0}
hints: ['$hints']
threads: $THREADS
budget_wall_s: 1500
report_json: report.json
log_file: equiv.log
EOF

eqcheck --config job.yaml
