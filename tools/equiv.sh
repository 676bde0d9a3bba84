#!/bin/bash
# eqcheck of a layout netlist against the RTL, with scan_en held at 0 and the
# scan outputs taken off both sides.
# usage: tools/equiv.sh WORK_DIR BLOCK NETLIST STAGES_DIR "CLOCKS" "LIBS" RTL_FILES..
set -euo pipefail
# eqcheck refuses a path through a symbolic link and inputs in its own folder.
work=$(realpath -m "$1")
block=$2
netlist=$3
stages=$4
clocks=$5
libs=$6
shift 6

rm -rf "$work"
mkdir -p "$work/in"

lib_args=()
lib_list=""
for lib in $libs; do
  lib_args+=(--lib "$lib")
  lib_list+="'$lib', "
done

gatesyn ref --top "$block" "${lib_args[@]}" --remove-port scan_out --threads "${FLOW_THREADS:-4}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -5 "$work/ref.log"; exit 1; }
python3 scripts/strip_ports.py "$netlist" "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"

clock_list=$(printf "'%s', " $clocks)
control=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  control="control_rule: off"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$block'
verilog_design2_top: '$block'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0}
ignored_cells: [TAPCELL_ASAP7_75t_L]
hints: ['in/stages']
budget_wall_s: ${EQUIV_WALL_S:-1200}
threads: ${FLOW_THREADS:-4}
report_json: report.json
log_file: equiv.log
$control
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence of $block: eqcheck ended with $status (0 is the only pass)"
  exit 1
fi
echo "equivalence of $block: proved"
