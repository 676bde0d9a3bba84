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


def copy_rtl(lanes, source, work, patch=None):
    rtl = work / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(source, rtl)
    if patch is not None:
        # A planted fault, as a patch of rtl/ from the project's root
        result = subprocess.run(["patch", "-p1", "--batch", "-d", str(work), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"{patch} does not apply: {result.stdout}{result.stderr}")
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


def parse_runs(text, expected, need_rate=True):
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
    if need_rate and rate is None:
        problems.append("no workload figure")
    return runs, rate, problems


def caught_runs(runs, logs):
    # Runs that failed on a result seen at the engine's ports: the bench
    # prints a MISMATCH line for each result beat that differs
    caught = []
    for number, (plusargs, verdict) in enumerate(runs):
        log = logs / f"run{number:02d}.log"
        if verdict == "FAIL" and log.exists() and "MISMATCH" in log.read_text():
            caught.append(plusargs)
    return caught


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


def regress(lanes, source, build, threads, mode, patch=None):
    # mode: "full" (bench, rate, synthesis), "no-synth" (synthesis counted as
    # not run), "bench" (bench and rate only) or "fault" (a planted fault,
    # which some bench run must show as a mismatch at the ports)
    work = build / str(lanes)
    work.mkdir(parents=True, exist_ok=True)
    rtl = copy_rtl(lanes, source, work, patch)
    lines = [f"LANES {lanes}" + (f" with {patch.relative_to(ROOT)}" if patch else "")]
    problems = []

    # BENCH
    design = json.loads((ROOT / "designs/dwc_top.json").read_text())
    local = dict(design, files=[relocate(f, rtl) for f in design["files"]])
    design_path = work / "dwc_top.json"
    design_path.write_text(json.dumps(local, indent=2))
    runs, rate = [], None
    built = build_bench(design, rtl, work / "bench", threads)
    if built:
        status, text = run_bench(design_path, work / "bench")
        runs, rate, parse_problems = parse_runs(text, len(design["bench"]["plusargs"]), need_rate=mode != "fault")
        problems += parse_problems
        if status != 0 and all(verdict == "PASS" for _, verdict in runs):
            problems.append(f"bench exited with {status}")
    else:
        problems.append(f"bench build failed, see {work / 'bench' / 'build.log'}")
    for plusargs, verdict in runs:
        lines.append(f"  bench {verdict}  {plusargs}")
        if verdict != "PASS" and mode != "fault":
            problems.append(f"bench run failed: {plusargs}")

    if mode == "fault":
        if built:
            caught = caught_runs(runs, work / "bench")
            lines.append(f"  fault shown at the ports by {len(caught)} of {len(runs)} runs")
            if not caught:
                problems.append("no bench run shows the fault as a mismatch at the ports")
        lines += [f"  problem: {p}" for p in problems]
        lines.append(f"LANES {lanes} fault {'CAUGHT' if not problems else 'MISSED'}")
        (work / "summary.txt").write_text("\n".join(lines) + "\n")
        return lines, not problems

    # RATE
    goal = rate_goal(lanes)
    if rate is not None:
        verdict = "PASS" if rate >= goal else "FAIL"
        lines.append(f"  rate {verdict}  {rate} pixels per 1000 cycles, goal {goal}")
        if verdict != "PASS":
            problems.append(f"workload rate {rate} below {goal}")

    # TRIAL SYNTHESIS
    if mode == "bench":
        lines.append("  synthesis not part of this check (make lanes runs it)")
    elif mode == "no-synth":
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
    group = parser.add_mutually_exclusive_group()
    group.add_argument("--no-synth", action="store_true", help="bench only, which counts as a failure")
    group.add_argument("--bench-only", action="store_true", help="bench and workload rate; synthesis is not judged")
    group.add_argument("--fault", type=Path, help="planted fault (a patch of rtl/) that the bench must show")
    args = parser.parse_args()

    build = (ROOT / args.build).resolve()
    os.environ["FLOW_THREADS"] = str(args.threads)
    mode = "fault" if args.fault else "bench" if args.bench_only else "no-synth" if args.no_synth else "full"
    patch = (ROOT / args.fault).resolve() if args.fault else None
    passed = True
    report = []
    for lanes in args.lanes:
        # A planted fault of the narrow lanes does not exist at 8 lanes
        low, high = (6, 7) if mode == "fault" else (6, 8)
        if not low <= lanes <= high:
            raise SystemExit(f"LANES {lanes} is outside {low} to {high}")
        lines, ok = regress(lanes, (ROOT / args.rtl).resolve(), build, args.threads, mode, patch)
        print("\n".join(lines), flush=True)
        report += lines
        passed &= ok
    (build / "summary.txt").write_text("\n".join(report) + "\n")
    what = "planted fault" if mode == "fault" else "lanes regression"
    print(f"{what} {'PASS' if passed else 'FAIL'}: {' '.join(map(str, args.lanes))}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
