#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Simulation views that sign-off takes from the kit and the macro entries
MODELS = ["tb/models/ICGx2_ASAP7_75t_L.sv"] + sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl/models").glob("*.sv"))


def build(design, out):
    bench = design["bench"]
    files = MODELS + [f for f in design["files"] if f not in bench["files"]] + bench["files"]
    if "instance" in bench:
        files = MODELS + design["files"] + [f for f in bench["files"] if f not in design["files"]]
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--timescale", bench.get("timescale", "1ns/1ps"),
        "--top-module", bench["top"], "-j", "4", "-Mdir", str(out / "obj"), "-o", "bench",
    ] + files
    log = out / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"build failed, see {log}")
        sys.exit(1)
    return out / "obj" / "bench"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/dwc_top.json")
    parser.add_argument("--out", default="build/tb/run")
    parser.add_argument("--only", default=None, help="run the entries whose plusargs contain this text")
    parser.add_argument("--no-build", action="store_true", help="run the bench built last time")
    parser.add_argument("--alone", action="store_true", help="run the bench of the slice alone instead")
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    if args.alone:
        design = json.loads((ROOT / "designs/dwc_slice.json").read_text())
        design["bench"] = {"top": "dwc_slice_tb", "files": ["tb/dwc_slice_tb.sv"], "plusargs": ["+test=alone"]}
    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    binary = out / "obj" / "bench" if args.no_build else build(design, out)
    period = design["clocks"][0]["period_ns"]

    failed = 0
    total = 0.0
    for number, plusargs in enumerate(design["bench"]["plusargs"]):
        if args.only and args.only not in plusargs:
            continue
        command = [str(binary)] + plusargs.split() + [f"+period_ns={period}"]
        start = time.monotonic()
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        seconds = time.monotonic() - start
        total += seconds
        # Verilator's own closing messages start with "- "
        lines = [line for line in result.stdout.strip().splitlines() if not line.startswith("- ")]
        passed = result.returncode == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in result.stdout
        failed += not passed
        (out / f"run{number:02d}.log").write_text(result.stdout + result.stderr)
        figures = " ".join(line for line in lines if line.startswith("FIGURE"))
        print(f"{'PASS' if passed else 'FAIL'} {seconds:6.2f} s  {plusargs}  {figures}")
    print(f"{total:.2f} s in all, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
