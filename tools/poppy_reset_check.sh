#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
out=${1:-build/tb/poppy}
design=${2:-designs/dwc_top.json}
mkdir -p "$out"

python3 - "$out/files.f" "$design" <<'PY'
import json, sys
from pathlib import Path
design = json.loads(Path(sys.argv[2]).read_text())
files = ["tb/models/ICGx2_ASAP7_75t_L.sv"] + sorted(str(p) for p in Path("rtl/models").glob("*.sv"))
files += design["files"] + design["bench"]["files"]
Path(sys.argv[1]).write_text("\n".join(files) + "\n")
PY

poppy sim --timescale 1ns/1ps -f "$out/files.f" --top dwc_tb --seed 1 \
  +test=known_outputs +seed=1 +period_ns=0.888 > "$out/poppy.log" 2>&1 || status=$?
tail -n 5 "$out/poppy.log"
if [ "${status:-0}" -ne 0 ] || [ "$(grep -v '^- ' "$out/poppy.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "four-state reset check failed, see $out/poppy.log"
  exit 1
fi
echo "four-state reset check passed"
