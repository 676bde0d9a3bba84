#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import power_units as units

BUFFER_CELL = re.compile(r"^(BUF|INV|HB\d|CKINV)")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(path):
    """Toggles per second and duty, by pin (instance.PIN), port or net name."""
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            # The block that applies the table closes the file.
            if text.startswith("foreach "):
                break
            match = ACTIVITY_LINE.match(text)
            if not match:
                raise units.InputError(f"{path}:{number}: cannot read '{text}'")
            try:
                activity[tcl_unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise units.InputError(f"{path}:{number}: cannot read '{text}'") from None
    if not activity:
        raise units.InputError(f"{path}: no activity")
    return activity


def pin_activity(activity, netlist, instance, pin):
    for key in (f"{instance}.{pin}", netlist.pins[instance].get(pin, "")):
        if key in activity:
            return activity[key]
    raise units.InputError(f"no activity for {instance}.{pin} or its net")


def clock_source(netlist, net):
    """The clock gate whose output reaches this net through buffers and inverters, if any."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        cell = netlist.cells[instance]
        if units.GATE_CELL.match(cell) and pin == "GCLK":
            return instance
        if not (BUFFER_CELL.match(cell) and units.STANDARD_CELL.search(cell)):
            return None
        net = netlist.pins[instance].get("A")
    return None


def analyse(instances_path, netlist_path, activity_path):
    netlist = units.read_netlist(netlist_path)
    rows = units.read_instances(instances_path)
    activity = read_activity(activity_path)
    internal = {}
    for instance, cell, power, *_ in rows:
        if instance not in netlist.cells:
            raise units.InputError(f"{instances_path}: instance {instance} is not in {netlist_path}")
        internal[instance] = power

    flops = defaultdict(lambda: {"flops": 0, "gated": 0, "edges": 0.0, "changes": 0.0, "internal": 0.0})
    gates = defaultdict(lambda: {"flops": 0, "unit": None})
    srams = []
    for instance, cell in sorted(netlist.cells.items()):
        if units.FLOP_CELL.match(cell) and units.STANDARD_CELL.search(cell):
            unit = units.name_class(instance, cell)
            entry = flops[unit]
            clock = netlist.pins[instance].get("CLK")
            gate = clock_source(netlist, clock)
            entry["flops"] += 1
            if gate:
                entry["gated"] += 1
                gates[gate]["flops"] += 1
            edges = pin_activity(activity, netlist, instance, "CLK")[0] / 2
            output = "Q" if f"{instance}.Q" in activity or "Q" in netlist.pins[instance] else "QN"
            changes = pin_activity(activity, netlist, instance, output)[0]
            entry["edges"] += edges
            entry["changes"] += min(changes, edges)
            if instance not in internal:
                raise units.InputError(f"{instances_path}: no row for {instance}")
            entry["internal"] += internal[instance] * 1e3
        elif units.is_sram(cell):
            edges = pin_activity(activity, netlist, instance, "clk")[0] / 2
            duty = pin_activity(activity, netlist, instance, "ce_in")[1]
            srams.append((instance, cell, edges, duty, internal.get(instance, 0.0) * 1e3))
    for gate in gates:
        gates[gate]["edges"] = pin_activity(activity, netlist, gate, "GCLK")[0] / 2
        gates[gate]["input_edges"] = pin_activity(activity, netlist, gate, "CLK")[0] / 2
    if not flops:
        raise units.InputError(f"{netlist_path}: no flip-flops")
    return netlist.module, dict(flops), dict(gates), srams


def report(level, flops, gates, srams):
    lines = [f"{level}: registers by unit", ""]
    header = f"{'unit':24} {'flops':>6} {'gated':>6} {'gated %':>8} {'edges/s':>10} {'D==Q %':>7} " \
             f"{'flop internal mW':>17}"
    lines += [header, "-" * len(header)]
    total = {"flops": 0, "gated": 0, "edges": 0.0, "changes": 0.0, "internal": 0.0}
    for unit in sorted(flops, key=units.unit_rank):
        entry = flops[unit]
        for key in total:
            total[key] += entry[key]
        lines.append(format_row(unit, entry))
    lines.append("-" * len(header))
    lines.append(format_row("total", total))
    lines += ["", "D==Q % is the share of clock edges at a flop that leave its output unchanged: "
              "1 - output toggles / (clock toggles / 2).", "",
              f"{level}: clock gates", ""]
    header = f"{'gate':48} {'flops':>6} {'in edges/s':>11} {'out edges/s':>11} {'open %':>7}"
    lines += [header, "-" * len(header)]
    for gate, entry in sorted(gates.items()):
        share = 100 * entry["edges"] / entry["input_edges"] if entry["input_edges"] else 0.0
        lines.append(f"{gate:48} {entry['flops']:6d} {entry['input_edges']:11.4g} {entry['edges']:11.4g} "
                     f"{share:7.2f}")
    lines += ["", f"{level}: SRAM clock pins", ""]
    header = f"{'SRAM':40} {'cell':16} {'edges/s':>10} {'ce_in duty':>10} {'enabled edges/s':>16} " \
             f"{'internal mW':>11}"
    lines += [header, "-" * len(header)]
    for instance, cell, edges, duty, power in srams:
        lines.append(f"{instance:40} {cell:16} {edges:10.4g} {duty:10.4f} {edges * duty:16.4g} {power:11.3f}")
    if srams:
        lines += ["", "Enabled edges are an estimate: the ce_in duty is the share of time with ce_in high, "
                  "which equals the share of cycles only when ce_in changes at clock edges."]
    return lines


def format_row(unit, entry):
    gated = 100 * entry["gated"] / entry["flops"] if entry["flops"] else 0.0
    same = 100 * (1 - entry["changes"] / entry["edges"]) if entry["edges"] else 0.0
    return f"{unit:24} {entry['flops']:6d} {entry['gated']:6d} {gated:8.2f} {entry['edges']:10.4g} " \
           f"{same:7.2f} {entry['internal']:17.3f}"


def main():
    parser = argparse.ArgumentParser(description="Clock gating and idle clock edges by unit")
    parser.add_argument("instances")
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()
    try:
        lines = report(*analyse(args.instances, args.netlist, args.activity))
    except (units.InputError, OSError) as error:
        print(f"power_clocks: {error}", file=sys.stderr)
        sys.exit(1)
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
