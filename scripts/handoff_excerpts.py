#!/usr/bin/env python3
"""Write short excerpts of a run's flat timing in each grade and flat clock report for hand-off."""
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_design  # noqa: E402
import flat_timing  # noqa: E402

NUMBER = r"(-?\d+\.\d+)"
GRADES = (("1125mhz", "1.125 GHz"), ("1250mhz", "1.25 GHz"))


# FLAT TIMING
def read_log(path, mode, corner):
    if not os.path.isfile(path):
        raise flat_design.InputError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    slack = re.search(rf"^SLACK {mode} {corner} setup (\S+) (\S+) hold (\S+) (\S+)$", text, re.M)
    annotation = re.search(r"^PARASITICS unannotated drivers with loads (\d+)$", text, re.M)
    if not slack:
        raise flat_design.InputError(f"{path} has no slack line for {mode} {corner}")
    if not annotation:
        raise flat_design.InputError(f"{path} has no annotation line")
    return [float(value) for value in slack.groups()], int(annotation.group(1))


def worst_path(path):
    """The path of least slack in a full path report, with its group, ends and times."""
    if not os.path.isfile(path):
        raise flat_design.InputError(f"{path} is missing")
    with open(path) as handle:
        blocks = re.split(r"^(?=Startpoint: )", handle.read(), flags=re.M)[1:]
    if not blocks:
        raise flat_design.InputError(f"{path} holds no path")
    paths = []
    for block in blocks:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        arrival = re.search(rf"^\s+{NUMBER}\s+data arrival time$", block, re.M)
        required = re.search(rf"^\s+{NUMBER}\s+data required time$", block, re.M)
        slack = re.search(rf"^\s+{NUMBER}\s+slack \((MET|VIOLATED)\)$", block, re.M)
        if not all((start, end, group, arrival, required, slack)):
            raise flat_design.InputError(f"{path}: a path from {start.group(1) if start else 'an unnamed start'} "
                                         "cannot be read")
        paths.append((float(slack.group(1)), group.group(1), start.group(1), end.group(1),
                      float(arrival.group(1)), float(required.group(1))))
    return min(paths)


def read_period(path):
    if not os.path.isfile(path):
        raise flat_design.InputError(f"{path} is missing")
    with open(path) as handle:
        found = re.search(r"^clock clk period (\d+\.\d+) uncertainty \S+$", handle.read(), re.M)
    if not found:
        raise flat_design.InputError(f"{path} has no clock line")
    return float(found.group(1))


def grade_block(work, grade, name):
    if not os.path.isdir(work):
        raise flat_design.InputError(f"{work} is missing (make flat-timing-{grade})")
    periods = {read_period(os.path.join(work, f"func.{corner}.slice_ports.rpt")) for corner in flat_design.CORNERS}
    if len(periods) != 1:
        raise flat_design.InputError(f"{work}: the corners give clk different periods {sorted(periods)}")

    table = []
    worst = []
    for mode in flat_timing.MODES:
        for corner in flat_design.CORNERS:
            prefix = os.path.join(work, f"{mode}.{corner}")
            slack, unannotated = read_log(os.path.join(work, f"flat_timing.{mode}.{corner}.log"), mode, corner)
            setup_failing = len(flat_timing.violations(prefix + ".setup_end.rpt"))
            hold_failing = len(flat_timing.violations(prefix + ".hold_end.rpt"))
            table.append(f"{mode:<6} {corner:<6} {slack[0]:>10.1f} {slack[1]:>10.1f} {setup_failing:>8} "
                         f"{slack[2]:>10.1f} {slack[3]:>10.1f} {hold_failing:>8} {unannotated:>12}")
            for check, wns in (("setup", slack[0]), ("hold", slack[2])):
                path = worst_path(f"{prefix}.{check}.rpt")
                worst.append(f"{mode} {corner} {check}: {path[0]:.1f} ps in group {path[1]}, "
                             f"arrival {path[4]:.1f}, required {path[5]:.1f}")
                worst.append(f"  from {path[2]}")
                worst.append(f"  to   {path[3]}")
                if abs(path[0] - wns) > 0.05:
                    worst.append(f"  note: the path report's least slack differs from the WNS {wns:.1f} ps")
    return [f"{name} grade ({grade}), clk {periods.pop():.0f} ps",
            "",
            f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'failing':>8} "
            f"{'hold WNS':>10} {'hold TNS':>10} {'failing':>8} {'unannotated':>12}",
            *table,
            "",
            "worst paths",
            *worst,
            ""]


def flat_excerpt(checks, run):
    lines = [f"Run {run}: flat timing of both levels with their extracted parasitics in each speed grade, "
             "functional and scan shift modes at SS and FF, in ps (written by scripts/handoff_excerpts.py)",
             ""]
    for grade, name in GRADES:
        lines += grade_block(os.path.join(checks, f"flat_timing_{grade}"), grade, name)
    return "\n".join(lines)


# CLOCK REPORT
def clock_excerpt(work, run):
    log = os.path.join(work, "clock_report.log")
    table = os.path.join(work, "clock_arrivals.tsv")
    if not os.path.isfile(log):
        raise flat_design.InputError(f"{log} is missing")
    with open(log) as handle:
        text = handle.read()
    sinks = re.search(r"^CLOCK sinks flops (\d+) srams (\d+) tree cells (\d+) port pins (\d+) without arrival (\d+)$",
                      text, re.M)
    annotation = re.search(r"^PARASITICS unannotated drivers with loads (\d+)$", text, re.M)
    if not sinks or not annotation:
        raise flat_design.InputError(f"{log} has no sink summary or annotation line")
    if not os.path.isfile(table):
        raise flat_design.InputError(f"{table} is missing")

    # The report judges the arrival table again, which is all that its own
    # run printed after the timer's summary.
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.py")
    judged = subprocess.run([sys.executable, script, "--arrivals", table], capture_output=True, text=True, timeout=600)
    output = judged.stdout.splitlines()
    if judged.returncode not in (0, 1) or not output or not re.match(r"^\d+ passed, \d+ failed$", output[-1]):
        raise flat_design.InputError(f"the clock report of {table} did not finish (exit {judged.returncode})\n"
                                     + judged.stderr)
    flops, srams, cells, ports, missing = sinks.groups()
    lines = [f"Run {run}: flat clock report of both levels against the clock targets, SS and FF, nominal and derated, "
             "in ps (written by scripts/handoff_excerpts.py)",
             "",
             f"timer: {flops} flops, {srams} SRAM clock pins, {cells} tree cells, {ports} slice port pins, "
             f"{missing} sinks without an arrival, {annotation.group(1)} loaded drivers without parasitics",
             *[line for line in output if not line.startswith("arrivals: ")],
             ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="the run's name, as in runs/runs.csv")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="runs/excerpts")
    arguments = parser.parse_args()

    try:
        flat = flat_excerpt(os.path.join(arguments.build, "checks"), arguments.run)
        clocks = clock_excerpt(os.path.join(arguments.build, "checks", "clock_report"), arguments.run)
    except flat_design.InputError as error:
        print(f"FAIL input: {error}")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    for name, text in (("flat_timing.txt", flat), ("clock_report.txt", clocks)):
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write(text)
        print(f"wrote {os.path.join(arguments.out, name)} for run {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
