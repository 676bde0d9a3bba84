#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$.\[\]]+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*?)\),?\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$")

# Output pins of the kit's cells and of the macros
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out", "pix_valid", "pix_data", "scan_out"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    """Cells as name -> (type, {pin: net}), and the driver of every net."""
    cells = {}
    drivers = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if current is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = (match.group(1), clean(match.group(2)), {})
            else:
                match = ASSIGN.match(line)
                if match:
                    drivers[clean(match.group(1))] = ("assign", clean(match.group(2)))
            continue
        match = PIN.match(line)
        if match:
            current[2][match.group(1)] = clean(match.group(2))
        elif line.strip() == ");":
            kind, name, pins = current
            cells[name] = (kind, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS and net:
                    drivers[net] = (name, pin)
            current = None
    if current is not None:
        raise SystemExit(f"{path}: cell {current[1]} is not closed")
    return cells, drivers


def find_register(cells, name):
    found = [c for c in cells if c.split("$")[0] == name and REGISTER.match(cells[c][0])]
    if len(found) != 1:
        raise SystemExit(f"register {name}: {len(found)} cells of that name")
    return found[0]


def cone(cells, drivers, register):
    """Logic cells in the fan-in of the register's data pin, and the registers
    and ports that feed them."""
    kind, pins = cells[register]
    start = pins.get("D")
    if start is None:
        raise SystemExit(f"register {register} has no D pin")
    logic = set()
    sources = set()
    pending = [start]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            sources.add(f"port or constant {net}")
        elif driver[0] == "assign":
            pending.append(driver[1])
        else:
            name, pin = driver
            cell_kind, cell_pins = cells[name]
            if REGISTER.match(cell_kind) or CLOCK_GATE.match(cell_kind) or cell_kind.startswith(("fakeram", "dwc_slice")):
                sources.add(f"{name.split('$')[0]}/{pin}")
            else:
                logic.add(name)
                pending += [n for p, n in cell_pins.items() if p not in OUTPUTS and n]
    return logic, sources


def net_name(cells, drivers, net):
    """A net named by the register that drives it, where one does."""
    driver = drivers.get(net)
    if driver and driver[0] != "assign" and REGISTER.match(cells[driver[0]][0]):
        return f"{driver[0].split('$')[0]}/{driver[1]}"
    return net


def register_of(point):
    """Register name of a compare point such as u_parser.frame_error$_DFF_P_:data."""
    return point.split("$")[0].split(":")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("patched")
    parser.add_argument("--differences", required=True, help="compare points that differ, one a line")
    parser.add_argument("--expect", nargs="+", required=True, help="registers whose next state must change, and no other")
    args = parser.parse_args()

    problems = []
    netlists = {}
    for label, path in (("frozen", args.frozen), ("patched", args.patched)):
        if not Path(path).exists():
            sys.exit(f"FAIL input: {path} is missing")
        netlists[label] = read_netlist(path)
    if not Path(args.differences).exists():
        sys.exit(f"FAIL input: {args.differences} is missing")

    # REGISTERS
    registers = {}
    for label, (cells, _) in netlists.items():
        registers[label] = {c.split("$")[0] for c, (kind, _) in cells.items() if REGISTER.match(kind)}
        gates = sum(1 for kind, _ in cells.values() if CLOCK_GATE.match(kind))
        print(f"{label}: {len(cells)} cells, {len(registers[label])} registers, {gates} clock gates")
    for name in sorted(registers["patched"] - registers["frozen"]):
        problems.append(f"register added: {name}")
    for name in sorted(registers["frozen"] - registers["patched"]):
        problems.append(f"register removed: {name}")

    # CHANGED NEXT STATE
    points = [line.strip() for line in Path(args.differences).read_text().splitlines() if line.strip()]
    changed = sorted({register_of(p) for p in points})
    print(f"compare points that differ: {len(points)}")
    for point in points:
        print(f"  {point}")
    if changed != sorted(args.expect):
        problems.append(f"registers and pins whose function changed: {' '.join(changed) or 'none'}, expected {' '.join(args.expect)}")

    # CONES
    for register in changed:
        if not any(c.split("$")[0] == register and REGISTER.match(cells[0]) for c, cells in netlists["frozen"][0].items()):
            print(f"{register}: not a register, no cone")
            continue
        for label, (cells, drivers) in netlists.items():
            logic, sources = cone(cells, drivers, find_register(cells, register))
            print(f"{label} {register}: {len(logic)} logic cells from {len(sources)} sources")
            for name in sorted(logic):
                kind, pins = cells[name]
                print(f"  {kind} {name} " + " ".join(f"{pin}={net_name(cells, drivers, net)}" for pin, net in pins.items()))
            for source in sorted(sources):
                print(f"  from {source}")
        frozen = Counter(netlists["frozen"][0][c][0] for c in cone(*netlists["frozen"], find_register(netlists["frozen"][0], register))[0])
        patched = Counter(netlists["patched"][0][c][0] for c in cone(*netlists["patched"], find_register(netlists["patched"][0], register))[0])
        print(f"{register}: cells only in the frozen cone: {dict(frozen - patched)}, only in the patched cone: {dict(patched - frozen)}")

    for problem in problems:
        print(f"problem: {problem}")
    print(f"cone check {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
