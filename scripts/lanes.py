#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))
import run as bench  # noqa: E402

LANES_LINE = re.compile(r"^(\s*localparam int LANES = )8(;.*)$", re.MULTILINE)
RUN_LINE = re.compile(r"^(PASS|FAIL) +[0-9.]+ s  (\+test=\S+.*?)  (.*)$")
INSTANCE = re.compile(r"^\s+([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s")

# Pixels per 1000 cycles that each lane of the four slices gives at full rate
LANE_RATE = 4000
RATE_PERCENT = 95


def rate_goal(lanes):
    return LANE_RATE * lanes * RATE_PERCENT // 100


def copy_rtl(lanes, source, work):
    rtl = work / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(source, rtl)
    package = rtl / "dwc_pkg.sv"
    text, count = LANES_LINE.subn(rf"\g<1>{lanes}\g<2>", package.read_text())
    if count != 1:
        raise SystemExit(f"{package}: expected one 'localparam int LANES = 8;' line, found {count}")
    package.write_text(text)
    return rtl


def relocate(path, rtl):
    return str(rtl / path[len("rtl/"):]) if path.startswith("rtl/") else path


def build_bench(design, rtl, out, threads):
    # The same build as tb/run.py, from the copied RTL and on fewer threads
    bench_files = design["bench"]["files"]
    models = [relocate(m, rtl) for m in bench.MODELS]
    files = models + [relocate(f, rtl) for f in design["files"] if f not in bench_files] + bench_files
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--timescale", design["bench"].get("timescale", "1ns/1ps"),
        "--top-module", design["bench"]["top"], "-j", str(threads), "-Mdir", str(out / "obj"), "-o", "bench",
    ] + files
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "build.log", "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode == 0


def run_bench(design_path, out):
    command = [sys.executable, str(ROOT / "tb/run.py"), "--design", str(design_path), "--out", str(out), "--no-build"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "runs.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


def parse_runs(text, expected):
    # A line that is not understood counts as a failure
    runs = []
    rate = None
    problems = []
    for line in text.splitlines():
        if not line.strip() or re.match(r"^[0-9.]+ s in all, [0-9]+ failed$", line):
            continue
        match = RUN_LINE.match(line)
        if not match:
            problems.append(f"line not understood: {line}")
            continue
        verdict, plusargs, figures = match.groups()
        runs.append((plusargs.strip(), verdict))
        if plusargs.split()[0] == "+test=workload":
            found = re.search(r"FIGURE pixels_per_kcycle (\d+)", figures)
            if found:
                rate = int(found.group(1))
    if len(runs) != expected:
        problems.append(f"{len(runs)} bench runs reported, {expected} expected")
    if rate is None:
        problems.append("no workload figure")
    return runs, rate, problems


def count_cells(netlist):
    cells = 0
    flops = 0
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                cells += 1
                flops += match.group(1).startswith(("DFF", "SDF", "DHL", "DLL"))
    return cells, flops


def synthesize(lanes_build, rtl, threads):
    command = ["make", "--no-print-directory", "synth-dwc_slice", f"BUILD={lanes_build}", f"RTL_DIR={rtl}",
               f"FLOW_THREADS={threads}"]
    with open(lanes_build / "synth.log", "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    netlist = lanes_build / "dwc_slice" / "1_synth.v"
    if result.returncode != 0 or not netlist.exists():
        return None
    return count_cells(netlist)


def regress(lanes, source, build, threads, skip_synth):
    work = build / str(lanes)
    work.mkdir(parents=True, exist_ok=True)
    rtl = copy_rtl(lanes, source, work)
    lines = [f"LANES {lanes}"]
    problems = []

    # BENCH
    design = json.loads((ROOT / "designs/dwc_top.json").read_text())
    local = dict(design, files=[relocate(f, rtl) for f in design["files"]])
    design_path = work / "dwc_top.json"
    design_path.write_text(json.dumps(local, indent=2))
    runs, rate = [], None
    if build_bench(design, rtl, work / "bench", threads):
        status, text = run_bench(design_path, work / "bench")
        runs, rate, parse_problems = parse_runs(text, len(design["bench"]["plusargs"]))
        problems += parse_problems
        if status != 0 and all(verdict == "PASS" for _, verdict in runs):
            problems.append(f"bench exited with {status}")
    else:
        problems.append(f"bench build failed, see {work / 'bench' / 'build.log'}")
    for plusargs, verdict in runs:
        lines.append(f"  bench {verdict}  {plusargs}")
        if verdict != "PASS":
            problems.append(f"bench run failed: {plusargs}")

    # RATE
    goal = rate_goal(lanes)
    if rate is not None:
        verdict = "PASS" if rate >= goal else "FAIL"
        lines.append(f"  rate {verdict}  {rate} pixels per 1000 cycles, goal {goal}")
        if verdict != "PASS":
            problems.append(f"workload rate {rate} below {goal}")

    # TRIAL SYNTHESIS
    if skip_synth:
        lines.append("  synthesis not run")
        problems.append("synthesis not run")
    else:
        cells = synthesize(work, rtl, threads)
        if cells is None:
            lines.append("  synthesis FAIL")
            problems.append(f"synthesis failed, see {work / 'synth.log'}")
        else:
            lines.append(f"  synthesis  {cells[0]} cells, {cells[1]} flops")

    lines += [f"  problem: {p}" for p in problems]
    lines.append(f"LANES {lanes} {'PASS' if not problems else 'FAIL'}")
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    return lines, not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lanes", nargs="+", type=int)
    parser.add_argument("--build", default="build/lanes")
    parser.add_argument("--rtl", default="rtl", help="RTL folder to copy")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--no-synth", action="store_true", help="bench only, which counts as a failure")
    args = parser.parse_args()

    build = (ROOT / args.build).resolve()
    os.environ["FLOW_THREADS"] = str(args.threads)
    passed = True
    report = []
    for lanes in args.lanes:
        if not 6 <= lanes <= 8:
            raise SystemExit(f"LANES {lanes} is outside 6 to 8")
        lines, ok = regress(lanes, (ROOT / args.rtl).resolve(), build, args.threads, args.no_synth)
        print("\n".join(lines), flush=True)
        report += lines
        passed &= ok
    (build / "summary.txt").write_text("\n".join(report) + "\n")
    print(f"lanes regression {'PASS' if passed else 'FAIL'}: {' '.join(map(str, args.lanes))}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
