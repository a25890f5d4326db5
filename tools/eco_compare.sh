#!/usr/bin/env bash
# usage: eco_compare.sh TOP FIRST_CUT SECOND_CUT WORK LIST
# compares two netlists whose registers are cut into ports, and lists the points that differ
set -euo pipefail

top=$1
first=$(realpath "$2")
second=$(realpath "$3")
mkdir -p "$4"
work=$(realpath "$4")
list=$(realpath -m "$5")
libraries=()
for library in $EQUIV_LIBS; do libraries+=("$(realpath "$library")"); done

# eqcheck refuses links in its paths and inputs in its own folder
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$first" "$work/in/first.v"
cp "$second" "$work/in/second.v"
cd "$work"
: > differ.txt

library_list=""
for library in "${libraries[@]}"; do library_list+="'$library', "; done

cat > job.yaml <<EOF
input_paths:
  - ['in/first.v']
  - ['in/second.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
constants: {scan_en: 0}
threads: $THREADS
budget_wall_s: 900
max_reported_differences: 100000
report_json: report.json
log_file: compare.log
EOF

# A run reports some dozens of the points that differ, each with a witness. Those are taken
# off both netlists and the rest is proved again, until it is equal.
for round in $(seq 1 20); do
  status=0
  eqcheck --config job.yaml > compare.out 2>&1 || status=$?
  if [ "$status" -eq 0 ]; then
    sort -u differ.txt > "$list"
    echo "compare: $(wc -l < "$list") points differ, the rest proved equal in $round rounds"
    exit 0
  fi
  if [ "$status" -ne 1 ]; then
    tail -5 compare.out
    exit 1
  fi
  python3 - report.json differ.txt in/first.v in/second.v <<'EOF'
import json, re, sys
report = json.load(open(sys.argv[1]))
points = sorted({item["candidate"] for item in report["comparison"]["differences"]})
if not points:
    sys.exit("compare: a difference without a point")
with open(sys.argv[2], "a") as handle:
    handle.writelines(f"{point}\n" for point in points)
names = {f"\\{point} " for point in points}
for path in sys.argv[3:]:
    lines = []
    for line in open(path):
        if line.startswith("module "):
            ports = [port for port in re.split(r",\s*", line[line.index("(") + 1:line.rindex(")")])
                     if port.strip() + " " not in names]
            line = line[:line.index("(") + 1] + ", ".join(ports) + ");\n"
        elif any(name in line for name in names):
            continue
        lines.append(line)
    open(path, "w").writelines(lines)
print(f"compare: {len(points)} points differ")
EOF
done
echo "compare: no end after 20 rounds"
exit 1
