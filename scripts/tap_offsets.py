#!/usr/bin/env python3
"""Write the top's clock tap corrections from the arrivals of a routed run.

The top's tree is balanced on estimated parasitics, and once routed its taps
land up to 15 ps either side of one another. This script reads the SS nominal
arrivals that the flat clock report wrote for a routed run
(clock_arrivals.tsv), takes the mean arrival of the registers below each tap,
and writes for each tap the correction that brings it to its aim:

- a tap with fabric flops among more than half of its registers
  (--fabric-share) aims at the fabric centre, which the fabric window and
  its derates leave (--fabric);
- every other tap of registers aims at the mean of all the top's registers
  in that run, so that the level of the whole tree stays where it was;
- the slice clock port aims at the middle of its budget (--slice-port).

With --scope team-early only the taps below a clock gate (a team) that came
out earlier than the team's latest tap by more than --tolerance get a
correction, that gap, and nothing else does: the landing after routing
brings each team's latest tap to its aim and cannot make a tap later, so
such a tap stays early by the gap.

The corrections add to those of the run that was measured (--previous), so
that the file can be made again from each new run. A clock gate whose
registers sit below taps of its own (a team) gets the mean of its taps'
corrections, and each tap below it the rest.

The output is a Tcl file for flow/dwc_top/, marked as generated.
"""
import argparse
import collections
import csv
import gzip
import re
import sys

FABRIC_FLOP = re.compile(r"u_fabric\.(stage1_|stage2_|credit_stage)")
TEAM_TAP = re.compile(r"(gate_\d+)_region_\d+_\d+$")
TAP = re.compile(r"^(region_\d+_\d+|gate_\d+|gate_\d+_region_\d+_\d+)_tap$")


def read_previous(path):
    """Corrections of the measured run, as written by this script."""
    values = {}
    if not path:
        return values
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s+(\S+)\s+([-0-9.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("arrivals", help="clock_arrivals.tsv of the flat clock report on a routed run, or its .gz")
    parser.add_argument("--run", required=True, help="name of the measured run, written into the file")
    parser.add_argument("--previous", help="the corrections file that the measured run was built with")
    parser.add_argument("--fabric", type=float, default=469.0, help="aim of the fabric taps, ps")
    parser.add_argument("--fabric-share", type=float, default=0.5,
                        help="share of a tap's registers above which it counts as a fabric tap")
    parser.add_argument("--slice-port", type=float, default=300.0, help="aim of the slice clock ports, ps")
    parser.add_argument("--scope", choices=("all", "fabric", "team-early"), default="all",
                        help="correct every tap, only the fabric taps and the slice clock ports, "
                             "or only the early taps of a team")
    parser.add_argument("--tolerance", type=float, default=3.0,
                        help="with team-early, the gap in ps below which a tap is left as it is")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    opener = gzip.open if args.arrivals.endswith(".gz") else open
    with opener(args.arrivals, "rt") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["corner", "derate", "kind", "sink", "early", "late", "parent"]:
            sys.exit(f"tap_offsets: {args.arrivals} has an unknown header {reader.fieldnames}")
        rows = [row for row in reader if row["corner"] == "ss" and row["derate"] == "nominal"]
    parent = {row["sink"]: row["parent"] for row in rows if row["kind"] == "node"}

    def tap_of(node):
        for _ in range(200):
            if node.endswith("_tap") or not node:
                return node
            node = parent.get(node, "")
        return ""

    taps = collections.defaultdict(list)
    fabric = collections.Counter()
    ports = collections.defaultdict(list)
    for row in rows:
        middle = (float(row["early"]) + float(row["late"])) / 2
        if row["kind"] == "port":
            ports[row["sink"].split(":")[0]].append(middle)
            continue
        if row["kind"] != "flop" or row["sink"].startswith("u_slice"):
            continue
        tap = tap_of(row["parent"])
        if not TAP.match(tap):
            sys.exit(f"tap_offsets: register {row['sink']} is below no register tap ({tap or 'none'})")
        taps[tap[:-len("_tap")]].append(middle)
        if FABRIC_FLOP.match(row["sink"]):
            fabric[tap[:-len("_tap")]] += 1
    if not taps or len(ports) < 4:
        sys.exit(f"tap_offsets: {len(taps)} taps and {len(ports)} slice port pins in {args.arrivals}")

    everything = [value for values in taps.values() for value in values]
    level = sum(everything) / len(everything)
    port = sum(min(values) for values in ports.values()) / len(ports)
    if args.scope == "team-early":
        out = {}
        members = collections.defaultdict(dict)
        for name, values in taps.items():
            match = TEAM_TAP.match(name)
            if match:
                members[match.group(1)][name] = sum(values) / len(values)
        for head, means in members.items():
            latest = max(means.values())
            for name, mean in means.items():
                if latest - mean > args.tolerance:
                    out[name] = latest - mean
        if not out:
            sys.exit(f"tap_offsets: no team tap is more than {args.tolerance} ps early in {args.arrivals}")
        write(args, out, level, port, read_previous(args.previous))
        return
    correction = {}
    count = {}
    for name, values in taps.items():
        mean = sum(values) / len(values)
        is_fabric = fabric[name] > args.fabric_share * len(values)
        if args.scope == "fabric" and not is_fabric:
            continue
        aim = args.fabric if is_fabric else level
        correction[name] = aim - mean
        count[name] = len(values)

    # A team's head takes the weighted mean, its taps the rest.
    teams = collections.defaultdict(list)
    for name in correction:
        match = TEAM_TAP.match(name)
        if match:
            teams[match.group(1)].append(name)
    out = {}
    for name, value in correction.items():
        if not TEAM_TAP.match(name):
            out[name] = value
    for head, members in teams.items():
        weight = sum(count[name] for name in members)
        mean = sum(correction[name] * count[name] for name in members) / weight
        out[head] = mean
        for name in members:
            out[name] = correction[name] - mean
    out["slices"] = args.slice_port - port
    write(args, out, level, port, read_previous(args.previous))


def write(args, out, level, port, previous):
    """Adds the corrections of the measured run and writes the Tcl file."""
    for name, value in previous.items():
        out[name] = out.get(name, 0.0) + value

    if args.scope == "team-early":
        aims = (f"# Scope: {args.scope}; each early tap below a clock gate aims as late as the\n"
                f"# gate's latest tap (gaps over {args.tolerance:.1f} ps). Each value, in ps, adds to\n")
    else:
        aims = (f"# Aims: {args.fabric:.1f} ps for the fabric taps, the average for the others, and\n"
                f"# {args.slice_port:.1f} ps for the slice clock ports; scope: {args.scope}. Each value, in ps, adds to\n")
    with open(args.out, "w") as handle:
        handle.write(
            "# Generated by scripts/tap_offsets.py; do not edit. Made by:\n"
            f"#   {' '.join(['python3', 'scripts/tap_offsets.py'] + sys.argv[1:])}\n"
            f"# Measured on run {args.run}: the top's registers at {level:.1f} ps on average,\n"
            f"# the slice clock ports at {port:.1f} ps, SS nominal, extracted.\n"
            + ("# The values add to the corrections that run was built with.\n" if previous else "")
            + aims
            + "# the tap's offset from the tree's target; a negative one makes it earlier.\n"
            "set ::clock(tap_corrections) {\n")
        for name in sorted(out, key=lambda key: [int(part) if part.isdigit() else part
                                                 for part in re.split(r"(\d+)", key)]):
            handle.write(f"  {name:<24} {out[name]:6.1f}\n")
        handle.write("}\n")
    print(f"tap_offsets: {len(out)} corrections, from {min(out.values()):.1f} to {max(out.values()):.1f} ps, "
          f"level {level:.1f} ps, slice ports {port:.1f} ps -> {args.out}")


if __name__ == "__main__":
    main()
