#!/bin/bash
# eqcheck of two netlists register by register, listing every compare point
# whose function differs into WORK_DIR/differences.txt.
# usage: tools/netlist_diff.sh WORK_DIR TOP GOLDEN CANDIDATE "CLOCKS" "LIBS" BOX_FILES..
set -euo pipefail
work=$(realpath -m "$1")
top=$2
golden=$3
candidate=$4
clocks=$5
libs=$6
shift 6

rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
boxes=""
for box in "$@"; do
  cp "$box" "$work/in/"
  boxes+=", 'in/$(basename "$box")'"
done

lib_list=""
for lib in $libs; do
  lib_list+="'$lib', "
done
clock_list=$(printf "'%s', " $clocks)

# Registers are paired by name, so a difference names the register whose
# next state changed. The list must be whole.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v'$boxes]
  - ['in/candidate.v'$boxes]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
registers: paired
clock: [${clock_list%, }]
constants: {scan_en: 0}
control_rule: off
max_reported_differences: 100000
budget_wall_s: ${EQUIV_WALL_S:-1200}
threads: ${FLOW_THREADS:-4}
report_json: report.json
log_file: equiv.log
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -3 run.log
if [ "$status" -ne 0 ] && [ "$status" -ne 1 ]; then
  echo "netlist compare of $top: eqcheck ended with $status, no verdict"
  exit 1
fi
python3 - "$status" <<'PY'
import json
import sys

report = json.load(open("report.json"))
comparison = report["comparison"]
if comparison["differences_truncated"] or comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
    sys.exit("netlist compare: the list of differences is not whole")
points = [d["golden"] for d in comparison["differences"]]
if (int(sys.argv[1]) == 0) != (not points):
    sys.exit("netlist compare: the verdict and the list of differences disagree")
with open("differences.txt", "w") as out:
    out.write("".join(f"{p}\n" for p in points))
print(f"netlist compare: {comparison['compare_points_compared']} compare points, {len(points)} differ")
PY
