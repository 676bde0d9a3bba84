#!/bin/bash
# eqcheck of a layout netlist against the RTL, with scan_en held at 0 and the
# scan outputs taken off both sides.
# usage: tools/equiv.sh WORK_DIR BLOCK NETLIST STAGES_DIR "CLOCKS" "LIBS"
#          [--box MODULE].. RTL_FILES..
# A black box is left out of the reference and compared at its ports on both
# sides, as synthesis and layout keep it.
set -euo pipefail
# eqcheck refuses a path through a symbolic link and inputs in its own folder.
work=$(realpath -m "$1")
block=$2
netlist=$3
stages=$4
clocks=$5
libs=$6
shift 6

boxes=()
while [ $# -gt 0 ]; do
  case $1 in
    --box) boxes+=("$2"); shift 2 ;;
    *) break ;;
  esac
done

# INPUTS
fail() {
  echo "equivalence of $block: $1"
  exit 1
}
[ $# -gt 0 ] || fail "no RTL files given"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -d "$stages" ] || fail "no synthesis stages in $stages"
for lib in $libs "$@"; do
  [ -f "$lib" ] || fail "no file $lib"
done
for box in "${boxes[@]}"; do
  grep -q "^ *$box " "$netlist" || fail "black box $box is not instantiated in $netlist"
done
for tool in gatesyn eqcheck; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

rm -rf "$work"
mkdir -p "$work/in"

lib_args=()
lib_list=""
for lib in $libs; do
  lib_args+=(--lib "$lib")
  lib_list+="'$lib', "
done

box_args=()
for box in "${boxes[@]}"; do
  box_args+=(--blackbox "$box")
done

# REFERENCE
gatesyn ref --top "$block" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out --threads "${FLOW_THREADS:-4}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -5 "$work/ref.log"; fail "no reference written (see $work/ref.log)"; }
python3 scripts/strip_ports.py "$netlist" "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"

clock_list=$(printf "'%s', " $clocks)
control=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  control="control_rule: off"
fi

# JOB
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

# CHECK
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
case $status in
  0) ;;
  1) fail "not equivalent, eqcheck ended with 1 (differences in $work/report.json)" ;;
  2) fail "no answer, eqcheck ended with 2 within ${EQUIV_WALL_S:-1200} s" ;;
  3) fail "netlist refused, eqcheck ended with 3 (see $work/run.log)" ;;
  4) fail "job, library or reference refused, eqcheck ended with 4 (see $work/run.log)" ;;
  *) fail "eqcheck ended with $status (0 is the only pass)" ;;
esac
echo "equivalence of $block: proved"
