#!/usr/bin/env python3
"""Hold the flat clock arrivals of both levels to the clock targets."""
import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_design  # noqa: E402

# TARGETS AT SS, IN PS
MAX_SKEW = 100.0
MAX_INSERTION = 595.0
FABRIC = (430.0, 510.0)
SLICE_PORT = (295.0, 305.0)
SLICE_INSIDE = (145.0, 185.0)
SRAM_AHEAD = (60.0, 120.0)

FABRIC_FLOP = re.compile(r"u_fabric\.(stage1_|stage2_|credit_stage)")
SLICE_SINK = re.compile(r"(u_slice\d)/")
KINDS = ("flop", "sram", "port", "node")


class Report:
    def __init__(self):
        self.rows = []
        self.faults = []

    def figure(self, name, corner, derate, value, target, judged=True, passed=True, where=""):
        verdict = ("pass" if passed else "FAIL") if judged else "-"
        self.rows.append((name, corner, derate, value, target, verdict, where))
        if judged and not passed:
            self.faults.append(f"{name} at {corner} {derate}: {value}, target {target}" + (f" ({where})" if where else ""))

    def fail(self, text):
        self.faults.append(text)


# READING
def read_arrivals(path):
    if not os.path.isfile(path):
        raise flat_design.InputError(f"{path} is missing")
    sinks = collections.defaultdict(list)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["corner", "derate", "kind", "sink", "early", "late", "parent"]:
            raise flat_design.InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                corner, derate, kind, sink, early, late, parent = fields
                window = (float(early), float(late))
                if not all(math.isfinite(value) for value in window) or kind not in KINDS:
                    raise ValueError
                sinks[(corner, derate)].append((kind, sink, *window, parent))
            except ValueError:
                raise flat_design.InputError(f"{path} line {number} cannot be read: {line.strip()}")
    return sinks


def credited_skew(flops, nodes):
    """The largest derated skew between two flops, less the derate's spread
    over the clock path that they share, and the number of sinks whose
    driving cell is missing from the tree. Flops on the clock port's own net
    share nothing with the others."""
    tree = {row[1]: row for row in nodes}
    children = collections.defaultdict(list)
    untraced = 0
    for row in flops + nodes:
        parent = row[4] if row[4] in tree else ""
        untraced += row[4] != parent
        children[parent].append(row)

    worst = [float("-inf"), None, None]

    def walk(name):
        spans = []
        for child in children.get(name, []):
            if child[0] == "node":
                latest, earliest = walk(child[1])
            else:
                latest, earliest = (child[3], child[1]), (child[2], child[1])
            if latest is not None:
                spans.append((latest, earliest))
        if not spans:
            return None, None
        credit = tree[name][3] - tree[name][2] if name in tree else 0.0
        by_late = sorted(range(len(spans)), key=lambda index: -spans[index][0][0])[:2]
        by_early = sorted(range(len(spans)), key=lambda index: spans[index][1][0])[:2]
        for first in by_late:
            for second in by_early:
                if first != second:
                    skew = spans[first][0][0] - spans[second][1][0] - credit
                    if skew > worst[0]:
                        worst[:] = [skew, spans[first][0][1], spans[second][1][1]]
        return max(span[0] for span in spans), min(span[1] for span in spans)

    walk("")
    return worst, untraced


def level_of(sink):
    match = SLICE_SINK.match(sink)
    return match.group(1) if match else "dwc_top"


def spread(values):
    return max(values) - min(values)


# JUDGING
def judge(report, sinks, corner, derate, judged, windows):
    rows = sinks.get((corner, derate), [])
    flops = [row for row in rows if row[0] == "flop"]
    srams = [row for row in rows if row[0] == "sram"]
    ports = [row for row in rows if row[0] == "port"]
    if not flops or not srams or len(ports) < len(flat_design.SLICES):
        report.fail(f"{corner} {derate}: {len(flops)} flops, {len(srams)} SRAM pins and {len(ports)} port pins in the table")
        return
    nominal = derate == "nominal"

    def at(row):
        return (row[2] + row[3]) / 2 if nominal else None

    # SKEW AND INSERTION
    if nominal:
        insertions = [at(row) for row in flops]
        skew = spread(insertions)
        report.figure("core flop insertion, least mean most", corner, derate,
                      f"{min(insertions):.0f} {sum(insertions) / len(insertions):.0f} {max(insertions):.0f}",
                      "", judged=False)
        report.figure("core flop skew, both levels", corner, derate, f"{skew:.1f}", f"<= {MAX_SKEW:.0f}",
                      judged, skew <= MAX_SKEW)
    else:
        (skew, latest, earliest), untraced = credited_skew(flops, [row for row in rows if row[0] == "node"])
        report.figure("core flop skew, common path credited", corner, derate, f"{skew:.1f}",
                      f"<= {MAX_SKEW:.0f}", judged, skew <= MAX_SKEW, f"{latest} to {earliest}")
        if untraced:
            report.fail(f"{corner} {derate}: {untraced} sinks name a driving cell that is not in the tree")
    # Without derates the timer still reads early and late a few percent
    # apart, from its minimum and maximum slews, so nominal figures take the
    # midpoint.
    reach = (lambda row: at(row)) if nominal else (lambda row: row[3])
    insertion = max(reach(row) for row in flops + srams)
    worst = max(flops + srams, key=reach)[1]
    report.figure("largest insertion, flops and SRAM pins", corner, derate, f"{insertion:.1f}",
                  f"<= {MAX_INSERTION:.0f}", judged, insertion <= MAX_INSERTION, worst)

    # FABRIC
    fabric = [row for row in flops if level_of(row[1]) == "dwc_top" and FABRIC_FLOP.match(row[1])]
    if not fabric:
        report.fail(f"{corner} {derate}: no fabric flops found")
    else:
        low = min(at(row) if nominal else row[2] for row in fabric)
        high = max(at(row) if nominal else row[3] for row in fabric)
        report.figure(f"fabric flops ({len(fabric)})", corner, derate, f"{low:.1f} to {high:.1f}",
                      f"{FABRIC[0]:.0f} to {FABRIC[1]:.0f}", windows, FABRIC[0] <= low and high <= FABRIC[1])

    # SLICES
    port_at = {}
    for instance in flat_design.SLICES:
        pins = [row for row in ports if row[1].startswith(instance + ":")]
        if not pins:
            report.fail(f"{corner} {derate}: no arrival at the clock port of {instance}")
            continue
        port_at[instance] = min((row[2] + row[3]) / 2 for row in pins)
        inside = [(row[2] + row[3]) / 2 - port_at[instance] for row in flops if level_of(row[1]) == instance]
        if not inside:
            report.fail(f"{corner} {derate}: no flops in {instance}")
            continue
        if nominal:
            report.figure(f"{instance} clock port latency", corner, derate, f"{port_at[instance]:.1f}",
                          f"{SLICE_PORT[0]:.0f} to {SLICE_PORT[1]:.0f}", windows,
                          SLICE_PORT[0] <= port_at[instance] <= SLICE_PORT[1])
            report.figure(f"{instance} port to flops", corner, derate, f"{min(inside):.1f} to {max(inside):.1f}",
                          f"{SLICE_INSIDE[0]:.0f} to {SLICE_INSIDE[1]:.0f}", windows,
                          SLICE_INSIDE[0] <= min(inside) and max(inside) <= SLICE_INSIDE[1])
    if nominal and len(port_at) == len(flat_design.SLICES):
        difference = spread(list(port_at.values()))
        report.figure("slice clock ports, largest difference", corner, derate, f"{difference:.1f}",
                      f"<= {SLICE_PORT[1] - SLICE_PORT[0]:.0f}", windows, difference <= SLICE_PORT[1] - SLICE_PORT[0])

    # SRAM CLOCKS
    if nominal:
        mean = {}
        for row in flops:
            mean.setdefault(level_of(row[1]), []).append(at(row))
        ahead = {}
        for row in srams:
            level = level_of(row[1])
            ahead.setdefault(level, []).append(sum(mean[level]) / len(mean[level]) - at(row))
        for level, values in ahead.items():
            report.figure(f"{level} SRAM clocks ({len(values)}) ahead of its flops", corner, derate,
                          f"{min(values):.1f} to {max(values):.1f}", f"{SRAM_AHEAD[0]:.0f} to {SRAM_AHEAD[1]:.0f}",
                          windows, SRAM_AHEAD[0] <= min(values) and max(values) <= SRAM_AHEAD[1], "estimate")


def print_report(report):
    width = max(len(row[0]) for row in report.rows) if report.rows else 10
    print(f"{'figure':<{width}}  {'corner':<6} {'derate':<8} {'ps':>16}  {'target':<12} result")
    for name, corner, derate, value, target, verdict, where in report.rows:
        print(f"{name:<{width}}  {corner:<6} {derate:<8} {value:>16}  {target:<12} {verdict:<6} {where}".rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/checks/clock_report")
    parser.add_argument("--timer", default=os.environ.get("TIMER_CMD", ""))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--signoff-out", action="append", default=[], metavar="LEVEL=DIR")
    parser.add_argument("--stage", action="append", default=[], metavar="LEVEL=STAGE",
                        help="an earlier stage of a level, with estimated parasitics")
    parser.add_argument("--arrivals", help="judge an arrival table that exists, without running the timer")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    outs = dict(item.split("=", 1) for item in arguments.signoff_out)
    stages = dict(item.split("=", 1) for item in arguments.stage)

    report = Report()
    try:
        if arguments.arrivals:
            table = arguments.arrivals
            print(f"arrivals: {table}")
        else:
            if not arguments.timer:
                raise flat_design.InputError("no timer command (TIMER_CMD)")
            os.makedirs(arguments.work, exist_ok=True)
            views = {level: flat_design.level_views(level, arguments.build, outs.get(level), stages.get(level),
                                                    arguments.work, arguments.timer, arguments.platform)
                     for level in flat_design.LEVELS}
            for view in views.values():
                print(f"parasitics: {view['source']}")
            top_stage = stages.get("dwc_top", "9_final")
            tree_built = 0 if "dwc_top" not in outs and top_stage[:1] in "12345" else 1
            inputs = os.path.join(arguments.work, "inputs.tcl")
            sdc = os.path.join(arguments.constraints, "dwc_top.func.sdc")
            if not os.path.isfile(sdc):
                raise flat_design.InputError(f"{sdc} is missing")
            flat_design.write_inputs(inputs, views, sdc, flat_design.CORNERS,
                                     arguments.platform, arguments.work, tree_built)
            text, seconds = flat_design.run_timer(arguments.timer, "scripts/clock_report.tcl", arguments.work,
                                                  "clock_report", {"FLAT_INPUTS": inputs}, arguments.timeout)
            summary = re.search(r"^CLOCK sinks flops (\d+) srams (\d+) tree cells (\d+) port pins (\d+) without arrival (\d+)$",
                                text, re.M)
            if not summary:
                raise flat_design.InputError("the timer printed no sink summary")
            flops, srams, cells, ports, missing = summary.groups()
            print(f"timer: {seconds:.0f} s, {flops} flops, {srams} SRAM clock pins, {cells} tree cells, "
                  f"{ports} slice port pins, {missing} sinks without an arrival")
            if int(missing):
                report.fail(f"{missing} sinks have no clock arrival")
            annotation = re.search(r"^PARASITICS unannotated drivers with loads (\d+)$", text, re.M)
            if not annotation:
                raise flat_design.InputError("the timer printed no annotation line")
            if int(annotation.group(1)):
                missing = re.findall(r"^PARASITICS missing (\S+)$", text, re.M)
                report.fail(f"parasitics: {annotation.group(1)} loaded drivers without parasitics, such as {', '.join(missing[:3])}")
            if any(view["estimated"] for view in views.values()):
                print("note: estimated parasitics, so these figures are for development, not sign-off")
            print("note: the SRAMs' Liberty views are typical only, so their figures are estimates")
            table = os.path.join(arguments.work, "clock_arrivals.tsv")
        sinks = read_arrivals(table)
    except flat_design.InputError as error:
        print(f"FAIL input: {error}")
        return 1

    # The windows are set at SS. FF is reported beside it, held only to the
    # skew and insertion limits, which no corner may break.
    for corner in flat_design.CORNERS:
        for derate in ("nominal", "derated"):
            judge(report, sinks, corner, derate, judged=(corner == "ss" or derate == "nominal"), windows=(corner == "ss"))
    print_report(report)
    for fault in report.faults:
        print(f"FAIL {fault}")
    judged = sum(1 for row in report.rows if row[5] != "-")
    print(f"{judged - sum(1 for row in report.rows if row[5] == 'FAIL')} passed, {len(report.faults)} failed")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
