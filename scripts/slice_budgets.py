#!/usr/bin/env python3
"""Write the slice budget table of a run from its flat timing and flat clock reports."""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_report  # noqa: E402
import flat_design  # noqa: E402

# BUDGETS IN PS
# One set serves both grades. It is derived at the faster grade's period, so
# the table is built from that grade's flat timing alone.
PORT_OUTSIDE = 460.0
GRADE = "1250mhz"
GRADE_NAME = "1.25 GHz"
PERIOD = 800.0
OTHER_GRADE_NAME = "1.125 GHz"
OTHER_PERIOD = 888.0
MODE = "func"
SHARES = ("input outside", "input inside", "output inside", "output outside", "scan_in outside", "scan_in inside",
          "scan_out inside", "scan_out outside")
SCAN_PORT = re.compile(r"^scan_(in|out)\[")

CLOCK_LINE = re.compile(r"^clock clk period (\S+) uncertainty (\S+)$")
REFERENCE_LINE = re.compile(r"^reference (\S+) registers (\d+) mean (\S+)$")
PORT_LINE = re.compile(r"^(input|output) (\S+) (\S+) (\S+) (rise|fall) (\S+) (\S+)$")
UNTIMED_LINE = re.compile(r"^(input|output) (\S+) (\S+) untimed$")


class Worst:
    def __init__(self):
        self.value = None
        self.port = None

    def take(self, value, port):
        if self.value is None or value > self.value:
            self.value, self.port = value, port


# READING
def number(text, path, number_of_line):
    try:
        return float(text)
    except ValueError:
        raise flat_design.InputError(f"{path} line {number_of_line}: {text} is not a number")


def read_ports(path):
    """Shares of one corner's slice ports, each counted from the mean clock
    arrival at that slice's own registers."""
    if not os.path.isfile(path):
        raise flat_design.InputError(f"{path} is missing")
    clock = None
    reference = {}
    rows = []
    untimed = {}
    with open(path) as handle:
        for index, line in enumerate(handle, start=1):
            text = line.rstrip("\n")
            if match := CLOCK_LINE.match(text):
                clock = (number(match.group(1), path, index), number(match.group(2), path, index))
            elif match := REFERENCE_LINE.match(text):
                reference[match.group(1)] = (int(match.group(2)), number(match.group(3), path, index))
            elif match := PORT_LINE.match(text):
                direction, instance, port, pin, edge = match.groups()[:5]
                rows.append((direction, instance, port, number(match.group(6), path, index),
                             number(match.group(7), path, index)))
            elif match := UNTIMED_LINE.match(text):
                untimed.setdefault(match.group(2), set()).add((match.group(1), match.group(3)))
            else:
                raise flat_design.InputError(f"{path} line {index} cannot be read: {text}")
    if clock is None:
        raise flat_design.InputError(f"{path} has no clock line")
    period, uncertainty = clock
    if period != PERIOD:
        raise flat_design.InputError(f"{path} gives clk a period of {period:.0f} ps, not the {PERIOD:.0f} ps of "
                                     f"the {GRADE} grade at which the budgets are derived")
    total = period - uncertainty

    shares = {}
    for instance in flat_design.SLICES:
        if instance not in reference or reference[instance][0] == 0:
            raise flat_design.InputError(f"{path} has no mean clock arrival for {instance}")
        mean = reference[instance][1]
        figures = {key: Worst() for key in SHARES}
        for direction, row_instance, port, arrival, required in rows:
            if row_instance != instance:
                continue
            scan = SCAN_PORT.match(port)
            group = f"scan_{scan.group(1)}" if scan else direction
            if direction == "input":
                figures[f"{group} outside"].take(arrival - mean, port)
                figures[f"{group} inside"].take(mean + total - required, port)
            else:
                figures[f"{group} inside"].take(arrival - mean, port)
                figures[f"{group} outside"].take(mean + total - required, port)
        for key in ("input outside", "input inside", "output inside", "output outside"):
            if figures[key].value is None:
                raise flat_design.InputError(f"{path} has no timed {key.split()[0]} of {instance}")
        shares[instance] = {"mean": mean, "figures": figures, "untimed": untimed.get(instance, set())}
    return total, shares


def read_clock_figures(table):
    """The slice rows of the flat clock report, judged as that report judges them."""
    sinks = clock_report.read_arrivals(table)
    report = clock_report.Report()
    for corner in flat_design.CORNERS:
        clock_report.judge(report, sinks, corner, "nominal", judged=True, windows=(corner == "ss"))
    figures = {}
    for name, corner, derate, value, target, verdict, where in report.rows:
        match = re.match(r"^(u_slice\d) (clock port latency|port to flops)$", name)
        if match:
            low, _, high = value.partition(" to ")
            figures[(match.group(1), match.group(2), corner)] = (float(low), float(high or low), verdict)
    for instance in flat_design.SLICES:
        for figure in ("clock port latency", "port to flops"):
            for corner in flat_design.CORNERS:
                if (instance, figure, corner) not in figures:
                    raise flat_design.InputError(f"{table} gives no {figure} of {instance} at {corner}")
    return figures


def read_annotation(log):
    if not os.path.isfile(log):
        raise flat_design.InputError(f"{log} is missing")
    with open(log) as handle:
        found = re.search(r"^PARASITICS unannotated drivers with loads (\d+)$", handle.read(), re.M)
    if not found:
        raise flat_design.InputError(f"{log} has no annotation line")
    return int(found.group(1))


def read_signoff(path):
    if not os.path.isfile(path):
        raise flat_design.InputError(f"{path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "verdict" not in report:
        raise flat_design.InputError(f"{path} has no verdict")
    return report["verdict"], figures


# WRITING
def bits(ports):
    return sorted({re.sub(r"\[\d+\]$", "[*]", port) for port in ports})


def listing(items):
    items = list(items)
    return items[0] if len(items) == 1 else f"{', '.join(items[:-1])} and {items[-1]}"


def write_table(path, run, total, shares, clocks, slice_arrival, verdicts):
    inside_budget = total - PORT_OUTSIDE
    other_inside = OTHER_PERIOD - (PERIOD - total) - PORT_OUTSIDE
    budgets = {key: PORT_OUTSIDE if key.endswith("outside") else inside_budget for key in SHARES}
    port_low, port_high = clock_report.SLICE_PORT
    inside_low, inside_high = clock_report.SLICE_INSIDE
    shown = [key for key in SHARES
             if any(entry["figures"][key].value is not None for corner in shares.values() for entry in corner.values())]

    misses = []
    missed_ports = set()
    heading = ["slice", "corner", "clock port", "port to flops", "flop mean"] + shown
    rows = [["budget", "", f"{port_low:.0f} to {port_high:.0f} (SS)", f"{inside_low:.0f} to {inside_high:.0f} (SS)", ""]
            + [f"{budgets[key]:.0f}" for key in shown]]
    for instance in flat_design.SLICES:
        for corner in flat_design.CORNERS:
            label = f"{instance} {corner.upper()}"
            port = clocks[(instance, "clock port latency", corner)]
            spread = clocks[(instance, "port to flops", corner)]
            port_text = f"{port[0]:.1f}"
            spread_text = f"{spread[0]:.1f} to {spread[1]:.1f}"
            if port[2] == "FAIL":
                misses.append(f"{label} clock port: {port_text} ps, budget {port_low:.0f} to {port_high:.0f} ps")
                port_text += " (miss)"
            if spread[2] == "FAIL":
                misses.append(f"{label} port to flops: {spread_text} ps, budget {inside_low:.0f} to {inside_high:.0f} ps")
                spread_text += " (miss)"
            entry = shares[corner][instance]
            row = [f"``{instance}``", corner.upper(), port_text, spread_text, f"{entry['mean']:.1f}"]
            for key in SHARES:
                worst = entry["figures"][key]
                if worst.value is not None and worst.value > budgets[key]:
                    missed_ports.add(worst.port)
                    misses.append(f"{label} {key} share: {worst.value:.1f} ps at {worst.port}, "
                                  f"budget {budgets[key]:.0f} ps")
                if key in shown:
                    text = "untimed" if worst.value is None else f"{worst.value:.1f}"
                    row.append(text + (" (miss)" if worst.value is not None and worst.value > budgets[key] else ""))
            rows.append(row)

    lines = [f".. Generated by scripts/slice_budgets.py from run {run} (make handoff-docs RUN={run}). Do not edit.",
             "",
             f".. list-table:: Slice budgets in run {run}, {MODE} mode at {GRADE_NAME} ({PERIOD:.0f} ps), ps",
             "   :header-rows: 1",
             ""]
    for row in [heading] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {entry}".rstrip() for entry in row[1:])

    ss = shares["ss"]

    def worst_of(key):
        instance = max(ss, key=lambda name: ss[name]["figures"][key].value)
        worst = ss[instance]["figures"][key]
        return f"``{worst.port}`` of ``{instance}`` ({worst.value:.1f} ps)"

    lines += [
        "",
        "The clock figures are nominal, from the flat clock report, and their windows hold at SS only.",
        f"The shares are timed flat at each corner in the {GRADE_NAME} grade with both levels' sign-off",
        f"parasitics and the derates of the {MODE} constraints. They count from the mean clock arrival at the",
        "slice's own flops (flop mean), as the slice's port budgets do, and the wire of the net that crosses",
        f"the slice edge counts to the outside share. Of the {total:.0f} ps that the {PERIOD:.0f} ps period",
        f"leaves after the setup uncertainty, {PORT_OUTSIDE:.0f} ps lie outside the slice and it keeps",
        f"{inside_budget:.0f} ps inside for every port. The same set leaves the slice {other_inside:.0f} ps",
        f"inside at {OTHER_PERIOD:.0f} ps in the {OTHER_GRADE_NAME} grade. The scan ports are given apart",
        "from the data ports.",
        "",
        f"At SS the worst inputs are {worst_of('input outside')} outside and {worst_of('input inside')}",
        f"inside, and the worst outputs {worst_of('output inside')} inside and {worst_of('output outside')}",
        "outside.",
    ]
    if misses:
        named = f" (at {listing(f'``{port}``' for port in bits(missed_ports))})" if missed_ports else ""
        lines.append(f"{len(misses)} figures exceed their budget{named} and are marked (miss).")

    everywhere = None
    partly = {}
    for instance in flat_design.SLICES:
        ports = set(bits(port for corner in shares.values() for _, port in corner[instance]["untimed"]))
        everywhere = ports if everywhere is None else everywhere & ports
        for port in ports:
            partly.setdefault(port, []).append(instance)
    groups = []
    if everywhere:
        groups.append(f"{listing(f'``{port}``' for port in sorted(everywhere))} of every slice")
    for port, names in sorted(partly.items()):
        if port not in everywhere:
            groups.append(f"``{port}`` of {listing(f'``{name}``' for name in names)}")
    if groups:
        lines.append(f"No path is timed in {MODE} through {', nor through '.join(groups)}.")

    own_ss = slice_arrival.get("clock_arrival_clk_func_SS_ns")
    own_ff = slice_arrival.get("clock_arrival_clk_func_FF_ns")
    if own_ss is None or own_ff is None:
        raise flat_design.InputError("the slice's sign-off report gives no mean clock arrival at SS and FF")
    lines += [
        "",
        f"At its own level, with a BUFx4 on its clock port, the slice's mean clock arrival is {own_ss * 1000:.1f} ps",
        f"at SS and {own_ff * 1000:.1f} ps at FF. The sign-off of the run gave {verdicts['dwc_slice']} for",
        f"``dwc_slice`` and {verdicts['dwc_top']} for ``dwc_top``.",
        "",
    ]
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="the run's name, as in runs/runs.csv")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="doc/slice_budgets.inc")
    arguments = parser.parse_args()

    flat = os.path.join(arguments.build, "checks", f"flat_timing_{GRADE}")
    try:
        shares = {}
        totals = set()
        for corner in flat_design.CORNERS:
            unannotated = read_annotation(os.path.join(flat, f"flat_timing.{MODE}.{corner}.log"))
            if unannotated:
                raise flat_design.InputError(f"{MODE} {corner}: {unannotated} loaded drivers without parasitics")
            total, shares[corner] = read_ports(os.path.join(flat, f"{MODE}.{corner}.slice_ports.rpt"))
            totals.add(total)
        if len(totals) != 1:
            raise flat_design.InputError(f"the corners give different setup uncertainties: {sorted(totals)}")
        clocks = read_clock_figures(os.path.join(arguments.build, "checks", "clock_report", "clock_arrivals.tsv"))
        verdicts = {}
        for level in flat_design.LEVELS:
            verdicts[level], figures = read_signoff(os.path.join(arguments.build, "signoff", level, "report.json"))
            if level == "dwc_slice":
                slice_arrival = figures
        misses = write_table(arguments.out, arguments.run, totals.pop(), shares, clocks, slice_arrival, verdicts)
    except flat_design.InputError as error:
        print(f"FAIL input: {error}")
        return 1

    print(f"wrote {arguments.out} for run {arguments.run}")
    for miss in misses:
        print(f"FAIL budget: {miss}")
    print(f"{len(misses)} budgets missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
