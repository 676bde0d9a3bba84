#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))

import run as bench_run  # noqa: E402

SLICES = 4
GROUPS = ["lanes", "window", "crossbar", "line buffer", "weight store", "clock gates", "ports"]
GROUP_RULES = [
    (re.compile(r"^(g_lane\[|g_lane\.|u_lane|u_requantize)"), "lanes"),
    (re.compile(r"^(u_window|g_narrow)"), "window"),
    (re.compile(r"^u_crossbar"), "crossbar"),
    (re.compile(r"^u_line_buffer"), "line buffer"),
    (re.compile(r"^u_weight_store"), "weight store"),
    (re.compile(r"^g_lane_gate"), "clock gates"),
]
SLICE_PATH = re.compile(r"(?:^|\.)u_slice(\S)(?:\.|$)(.*)")


class InputError(Exception):
    pass


def bench_files(design):
    bench = design["bench"]
    if "instance" in bench:
        return bench_run.MODELS + design["files"] + [f for f in bench["files"] if f not in design["files"]]
    return bench_run.MODELS + [f for f in design["files"] if f not in bench["files"]] + bench["files"]


# The bench's own main with one change: the coverage writer sums the points
# of every instance of a module into one count unless told to keep them
# apart, and the four slices are instances of one module. The design is also
# flattened, because instances of a module that is kept whole share the code
# that counts, and every count then lands on the first one.
MAIN = """#include <memory>
#include "verilated.h"
#include "verilated_cov.h"
#include "V{top}.h"

int main(int argc, char** argv) {{
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->coveragep()->forcePerInstance(true);
    const auto bench = std::make_unique<V{top}>(context.get(), "");
    while (!context->gotFinish()) {{
        bench->eval();
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }}
    bench->final();
    context->coveragep()->write();
    return context->gotFinish() ? 0 : 1;
}}
"""


def build(design, out, jobs):
    top = design["bench"]["top"]
    main = out / "toggle_main.cpp"
    main.write_text(MAIN.format(top=top))
    command = [
        "verilator", "--cc", "--exe", "--build", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--coverage-toggle", "--flatten",
        "--timescale", design["bench"].get("timescale", "1ns/1ps"),
        "--top-module", top, "-j", str(jobs), "-Mdir", str(out / "obj"), "-o", "bench",
    ] + bench_files(design) + [str(main)]
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise InputError(f"bench build failed, see {out / 'build.log'}")
    return out / "obj" / "bench"


def run(binary, out, test, period):
    coverage = out / "coverage.dat"
    coverage.unlink(missing_ok=True)
    command = [str(binary), f"+test={test}", f"+period_ns={period}", f"+verilator+coverage+file+{coverage}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "run.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line and not line.startswith("- ")]
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        raise InputError(f"bench run +test={test} failed, see {out / 'run.log'}")
    if not coverage.is_file():
        raise InputError(f"bench run wrote no {coverage}")
    return coverage


def coverage_points(path):
    """Hierarchical signal name and count of every toggle point."""
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            match = re.match(r"^C '(.*)' (\d+)$", line.rstrip("\n"))
            if not match:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()[:120]}'")
            fields = {}
            for item in match.group(1).split("\x01"):
                if item:
                    key, _, value = item.partition("\x02")
                    fields[key] = value
            if fields.get("t") != "toggle":
                continue
            signal = fields.get("o", "").rsplit(":", 1)[0]
            yield f"{fields.get('h', '')}.{signal}", int(match.group(2))


def group_of(path):
    for pattern, group in GROUP_RULES:
        if pattern.search(path):
            return group
    return "ports"


def sum_toggles(points):
    counts = defaultdict(lambda: defaultdict(int))
    for name, count in points:
        match = SLICE_PATH.search(name)
        if not match:
            continue
        if not match.group(1).isdigit():
            raise InputError(f"toggle point {name} sums several slices")
        counts[int(match.group(1))][group_of(match.group(2))] += count
    missing = [index for index in range(SLICES) if sum(counts[index].values()) == 0]
    if missing:
        raise InputError(f"no toggle count for slice {', '.join(map(str, missing))}")
    return counts


def report(counts, test):
    lines = [f"Toggle counts of the four slices in +test={test} (RTL toggle coverage, both edges)", ""]
    header = f"{'submodule':14}" + "".join(f"{'u_slice' + str(index):>14}" for index in range(SLICES)) + \
             "".join(f"{str(index) + '/0':>8}" for index in range(1, SLICES))
    lines += [header, "-" * len(header)]
    for group in GROUPS + ["total"]:
        values = [sum(counts[index].values()) if group == "total" else counts[index][group]
                  for index in range(SLICES)]
        ratios = "".join(f"{value / values[0]:8.3f}" if values[0] else f"{'':8}" for value in values[1:])
        if group == "total":
            lines.append("-" * len(header))
        lines.append(f"{group:14}" + "".join(f"{value:14d}" for value in values) + ratios)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Toggle counts of each slice in the top's workload run")
    parser.add_argument("--design", default="designs/dwc_top.json")
    parser.add_argument("--work", required=True, help="build folder of the bench")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-build", action="store_true", help="run the bench built last time")
    parser.add_argument("--coverage", help="sum this coverage file, with no build or run")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    try:
        if args.coverage:
            coverage = Path(args.coverage)
        else:
            design = json.loads((ROOT / args.design).read_text())
            work = Path(args.work).resolve()
            work.mkdir(parents=True, exist_ok=True)
            binary = work / "obj" / "bench" if args.no_build else build(design, work, args.jobs)
            coverage = run(binary, work, args.test, design["clocks"][0]["period_ns"])
        lines = report(sum_toggles(coverage_points(coverage)), args.test)
    except (InputError, OSError, KeyError) as error:
        print(f"slice_toggles: {error}", file=sys.stderr)
        sys.exit(1)
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
