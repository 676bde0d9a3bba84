#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
FLOP_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE_CELL = re.compile(r"^ICG")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# UNIT NAMES
LANES = "lanes"
WINDOW = "window"
CROSSBAR = "crossbar"
LINE_BUFFER = "line-buffer control"
WEIGHT_STORE = "weight store"
PORT_REGISTERS = "port registers"
EMIT = "emit control"
SCHEDULER = "scheduler"
PARSER = "parser"
DISTRIBUTOR = "distributor"
GATHER = "gather"
SEQUENCER = "sequencer"
FABRIC = "fabric stages"
RING = "ring"
RESETS = "reset synchronizers"
OTHER_REGISTERS = "other registers"
LB_SRAMS = "line-buffer SRAMs"
DESC_SRAMS = "descriptor SRAMs"
STAGE_SRAMS = "staging SRAMs"
OTHER_SRAMS = "other SRAMs"
SLICES = "slices"
TREE = "clock tree buffers"
CHAIN = "clock chain padding"
TAPS = "clock taps"
GATES = "clock gates"
HOLD = "hold cells"
REPAIR = "repair buffers"
SPARES = "spares"
PORTS = "ports"
PHYSICAL = "physical"

LOGIC_UNITS = [LANES, WINDOW, CROSSBAR, LINE_BUFFER, WEIGHT_STORE, PORT_REGISTERS, EMIT,
               SCHEDULER, PARSER, DISTRIBUTOR, GATHER, SEQUENCER, FABRIC, RING, RESETS,
               OTHER_REGISTERS, SPARES]
UNIT_ORDER = LOGIC_UNITS[:-1] + [LB_SRAMS, DESC_SRAMS, STAGE_SRAMS, OTHER_SRAMS, SLICES,
                                 TREE, CHAIN, TAPS, GATES, HOLD, REPAIR, SPARES, PORTS, PHYSICAL]

# Registers by the first part of their hierarchical name
REGISTER_RULES = [
    (re.compile(r"^(g_lane\[|u_lane)"), LANES),
    (re.compile(r"^(u_window\.|g_narrow\.)"), WINDOW),
    (re.compile(r"^u_crossbar\."), CROSSBAR),
    (re.compile(r"^u_line_buffer\."), LINE_BUFFER),
    (re.compile(r"^u_weight_store\."), WEIGHT_STORE),
    (re.compile(r"^(fill_|desc_|cmd_|pix_|read_q|addr_q|banks_q|rows_q|emit_q|reset_n)"), PORT_REGISTERS),
    (re.compile(r"^(read_2|addr_2|emit_stage|first_stage)"), EMIT),
    (re.compile(r"^u_scheduler\."), SCHEDULER),
    (re.compile(r"^u_parser\."), PARSER),
    (re.compile(r"^u_distributor\."), DISTRIBUTOR),
    (re.compile(r"^u_gather\."), GATHER),
    (re.compile(r"^u_sequencer\."), SEQUENCER),
    (re.compile(r"^u_fabric\."), FABRIC),
    (re.compile(r"^u_ring\."), RING),
    (re.compile(r"^(u_reset_sync\.|slice_rst_n|core_rst_n)"), RESETS),
]

SRAM_RULES = [
    (re.compile(r"^u_line_buffer\."), LB_SRAMS, LINE_BUFFER),
    (re.compile(r"^u_scheduler\."), DESC_SRAMS, SCHEDULER),
    (re.compile(r"^u_gather\."), STAGE_SRAMS, GATHER),
]

# Cells that the layout flow inserts, by the names that it gives them
NAME_RULES = [
    (re.compile(r"^spare_"), SPARES),
    (re.compile(r"^hold\d+$"), HOLD),
    (re.compile(r"^(rebuffer|load_slew|max_length|wire)\d+$|^port_buffer_\d+$"), REPAIR),
    (re.compile(r"^clkbuf_"), TREE),
    (re.compile(r"^[^.]*_tap$"), TAPS),
    (re.compile(r"^[^.]*_chain_\d+$"), CHAIN),
    (re.compile(r"^(clock_split_\d+|clock_junction|clock_early_\w+|gate_\d+_hub)$"), TREE),
]


class InputError(Exception):
    pass


# NETLIST
class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.cells = {}            # instance -> cell
        self.pins = {}             # instance -> {pin: net}
        self.drivers = {}          # net -> (instance, pin) or None for an input port
        self.loads = defaultdict(list)
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\{|\}|,|\d+'[bhd][0-9a-fA-FxzXZ_]+")


def expression_bits(text, widths):
    bits = []
    for token in TOKEN.findall(text):
        if token in "{},":
            continue
        if re.match(r"\d+'", token):
            bits.append(None)
            continue
        name = strip_escape(token.replace(" ", ""))
        if name in widths and "[" not in name:
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    widths = {}
    statements = re.split(r";(?=\s)", text)

    for statement in statements:
        body = statement.strip()
        if not body or body == "endmodule":
            continue
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            if not body:
                continue
        word = body.split(None, 1)[0]
        if word == "module":
            match = re.match(r"module\s+(\S+)", body)
            netlist.module = match.group(1)
            continue
        if word in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", body, re.S)
            names = [strip_escape(name.strip()) for name in match.group(4).split(",")]
            for name in names:
                if match.group(2) is not None:
                    high, low = int(match.group(2)), int(match.group(3))
                    widths[name] = (high, low)
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                else:
                    bits = [name]
                if word == "input":
                    netlist.inputs.update(bits)
                elif word == "output":
                    netlist.outputs.update(bits)
            continue
        if word == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", body, re.S)
            if not match:
                raise InputError(f"{path}: cannot read '{body[:120]}'")
            left = expression_bits(match.group(1), widths)
            right = expression_bits(match.group(2), widths)
            if len(left) != len(right):
                raise InputError(f"{path}: widths differ in '{body[:120]}'")
            for target, source in zip(left, right):
                if source is not None and target != source:
                    netlist.alias[target] = source
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", body, re.S)
        if not match:
            raise InputError(f"{path}: cannot read '{body[:120]}'")
        cell, instance = match.group(1), strip_escape(match.group(2))
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", match.group(3)):
            bits = expression_bits(expression, widths)
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
        netlist.cells[instance] = cell
        netlist.pins[instance] = connections

    if netlist.module is None:
        raise InputError(f"{path}: no module")

    # DRIVERS AND LOADS
    for port in netlist.inputs:
        netlist.drivers[netlist.net(port)] = None
    undecided = []
    for instance, connections in netlist.pins.items():
        standard = bool(STANDARD_CELL.search(netlist.cells[instance]))
        for pin, net in connections.items():
            if net is None:
                continue
            net = netlist.net(net)
            connections[pin] = net
            if standard and pin in CELL_OUTPUTS:
                netlist.drivers[net] = (instance, pin)
            elif standard:
                netlist.loads[net].append((instance, pin))
            else:
                undecided.append((instance, pin, net))
    # A macro pin drives its net when nothing else does.
    for instance, pin, net in undecided:
        if net not in netlist.drivers:
            netlist.drivers[net] = (instance, pin)
        else:
            netlist.loads[net].append((instance, pin))
    return netlist


# CLASSES
def register_unit(name):
    for pattern, unit in REGISTER_RULES:
        if pattern.search(name):
            return unit
    return OTHER_REGISTERS


def sram_units(name):
    for pattern, unit, owner in SRAM_RULES:
        if pattern.search(name):
            return unit, owner
    return OTHER_SRAMS, OTHER_REGISTERS


def is_sram(cell):
    return cell.startswith("fakeram")


def name_class(instance, cell):
    if PHYSICAL_CELL.match(cell):
        return PHYSICAL
    if not STANDARD_CELL.search(cell):
        return sram_units(instance)[0] if is_sram(cell) else SLICES
    for pattern, unit in NAME_RULES:
        if pattern.search(instance):
            return unit
    if GATE_CELL.match(cell):
        return GATES
    if FLOP_CELL.match(cell):
        return register_unit(instance)
    return None


def classify(netlist):
    """Unit of every instance, with the register counts that decided each traced cell."""
    units = {}
    endpoints = {}
    passing = []
    for instance, cell in netlist.cells.items():
        unit = name_class(instance, cell)
        if FLOP_CELL.match(cell) and STANDARD_CELL.search(cell):
            endpoints[instance] = unit
        elif is_sram(cell):
            endpoints[instance] = sram_units(instance)[1]
        if unit is None:
            passing.append(instance)
        units[instance] = unit

    # ENDPOINT MASKS
    index = {instance: position for position, instance in enumerate(sorted(endpoints))}
    masks = defaultdict(int)
    for instance, unit in endpoints.items():
        masks[unit] |= 1 << index[instance]

    # FORWARD TRACE
    # Every cell that is not a register, an SRAM or a hard macro passes the
    # trace on, clock gates and inserted buffers included, so that enable
    # logic lands with the registers that its gate clocks.
    fanout = {}
    for instance, connections in netlist.pins.items():
        loads = []
        for pin, net in connections.items():
            if net is not None and netlist.drivers.get(net) == (instance, pin):
                loads.extend(load for load, _ in netlist.loads.get(net, ()))
        fanout[instance] = loads

    reach = {}
    for start in passing:
        if start in reach:
            continue
        stack = [(start, False)]
        while stack:
            instance, ready = stack.pop()
            if ready:
                bits = 0
                for load in fanout[instance]:
                    if load in endpoints:
                        bits |= 1 << index[load]
                    else:
                        bits |= reach.get(load) or 0
                reach[instance] = bits
                continue
            if instance in reach:
                continue
            # A loop through combinational cells is cut where it closes.
            reach[instance] = None
            stack.append((instance, True))
            for load in fanout[instance]:
                if load not in endpoints and load not in reach and units.get(load, "") != SLICES:
                    stack.append((load, False))

    counts = {}
    order = [unit for unit in LOGIC_UNITS if unit in masks]
    for instance in passing:
        bits = reach.get(instance, 0)
        tally = {unit: (bits & masks[unit]).bit_count() for unit in order}
        best = max(order, key=lambda unit: (tally[unit], -order.index(unit)), default=None)
        if best is None or tally[best] == 0:
            units[instance] = PORTS
        else:
            units[instance] = best
        counts[instance] = tally
    return units, counts


# POWER TABLE
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}: header is '{chr(9).join(header)}', not '{chr(9).join(COLUMNS)}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{line.rstrip()}'") from None
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise InputError(f"{path}: no instance rows")
    return rows


def read_macro_mw(limits):
    if not Path(limits).is_file():
        raise InputError(f"{limits}: missing")
    with open(limits, "rb") as handle:
        data = tomllib.load(handle)
    return data.get("power", {}).get("macro_mw", {})


class Level:
    def __init__(self, instances_path, netlist_path, limits_dir):
        self.netlist = read_netlist(netlist_path)
        self.name = self.netlist.module
        self.rows = read_instances(instances_path)
        self.units, self.counts = classify(self.netlist)
        for row in self.rows:
            if row[0] not in self.units:
                raise InputError(f"{instances_path}: instance {row[0]} is not in {netlist_path}")
            if self.netlist.cells[row[0]] != row[1]:
                raise InputError(f"{instances_path}: {row[0]} is {row[1]} there and "
                                 f"{self.netlist.cells[row[0]]} in {netlist_path}")
        self.macro_mw = read_macro_mw(Path(limits_dir) / f"{self.name}.limits.toml")
        self.table = self.tabulate()

    def tabulate(self):
        table = defaultdict(lambda: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                     "added": 0.0})
        for instance, cell, internal, switching, leakage, _total in self.rows:
            entry = table[self.units[instance]]
            entry["cells"] += 1
            entry["internal"] += internal * 1e3
            entry["switching"] += switching * 1e3
            entry["leakage"] += leakage * 1e3
            entry["added"] += self.macro_mw.get(cell, 0.0)
        for entry in table.values():
            entry["total"] = entry["internal"] + entry["switching"] + entry["leakage"] + entry["added"]
        return dict(table)

    def total(self):
        return sum(entry["total"] for entry in self.table.values())


# SLOW CORNER LEAKAGE
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def read_leakage(path, level):
    leakage = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "leakage_w"]:
            raise InputError(f"{path}: header is '{chr(9).join(header)}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise InputError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            instance, cell, value = fields
            if instance not in level.units:
                raise InputError(f"{path}: instance {instance} is not in the {level.name} netlist")
            if value == "none":
                if level.units[instance] != PHYSICAL:
                    raise InputError(f"{path}:{number}: {instance} ({cell}) has no library view")
                continue
            try:
                leakage[instance] = float(value) * 1e3
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{line.rstrip()}'") from None
    missing = [row[0] for row in level.rows if level.units[row[0]] != PHYSICAL and row[0] not in leakage]
    if missing:
        raise InputError(f"{path}: no slow-corner leakage for {len(missing)} instances, first {missing[0]}")
    return leakage


def flavour(cell):
    match = STANDARD_CELL.search(cell)
    return FLAVOURS[match.group(1)] if match else "macros"


def leakage_report(level, slow):
    typical = {row[0]: row[4] * 1e3 for row in level.rows}
    lines = [f"{level.name}: leakage at SS (0.63 V, 100 C) against TT", ""]
    for title, key in (("flavour", lambda instance: flavour(level.netlist.cells[instance])),
                       ("unit", lambda instance: level.units[instance])):
        sums = defaultdict(lambda: [0, 0.0, 0.0])
        for instance, value in slow.items():
            entry = sums[key(instance)]
            entry[0] += 1
            entry[1] += value
            entry[2] += typical.get(instance, 0.0)
        header = f"{title:32} {'cells':>8} {'SS mW':>9} {'TT mW':>9} {'SS/TT':>7}"
        lines += [header, "-" * len(header)]
        rank = unit_rank if title == "unit" else str
        for name in sorted(sums, key=rank):
            cells, ss, tt = sums[name]
            ratio = f"{ss / tt:7.2f}" if tt else f"{'':7}"
            lines.append(f"{name:32} {cells:8d} {ss:9.4f} {tt:9.4f} {ratio}")
        cells = sum(entry[0] for entry in sums.values())
        ss = sum(entry[1] for entry in sums.values())
        tt = sum(entry[2] for entry in sums.values())
        lines += ["-" * len(header), f"{'total':32} {cells:8d} {ss:9.4f} {tt:9.4f} "
                  f"{ss / tt if tt else 0:7.2f}", ""]
    return lines, sum(slow.values()), sum(typical.values())


def unit_rank(unit):
    return UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER)


def format_table(title, rows, level_totals, engine_total):
    lines = [title, ""]
    header = f"{'unit':32} {'cells':>8} {'internal':>9} {'switching':>9} {'leakage':>8} {'added':>7} " \
             f"{'total mW':>9} {'level %':>8} {'engine %':>8}"
    lines += [header, "-" * len(header)]
    sums = Counter()
    for label, level, entry in rows:
        share = 100 * entry["total"] / level_totals[level] if level_totals[level] else 0.0
        engine = f"{100 * entry['total'] / engine_total:8.2f}" if engine_total else f"{'':8}"
        lines.append(f"{label:32} {entry['cells']:8d} {entry['internal']:9.3f} {entry['switching']:9.3f} "
                     f"{entry['leakage']:8.3f} {entry['added']:7.3f} {entry['total']:9.3f} {share:8.2f} {engine}")
        for key in ("cells", "internal", "switching", "leakage", "added", "total"):
            sums[key] += entry[key]
    lines.append("-" * len(header))
    engine = f"{100 * sums['total'] / engine_total:8.2f}" if engine_total else f"{'':8}"
    lines.append(f"{'total':32} {sums['cells']:8d} {sums['internal']:9.3f} {sums['switching']:9.3f} "
                 f"{sums['leakage']:8.3f} {sums['added']:7.3f} {sums['total']:9.3f} {'':8} {engine}")
    return lines


def level_rows(level, prefix=""):
    return [(prefix + unit, level.name, level.table[unit])
            for unit in sorted(level.table, key=unit_rank)]


def report(levels, copies):
    """Tables of each level, and of the engine when both levels are given."""
    lines = []
    top = next((level for level in levels if level.name == "dwc_top"), None)
    slice_level = next((level for level in levels if level.name == "dwc_slice"), None)
    totals = {level.name: level.total() for level in levels}
    engine_total = None
    if top and slice_level:
        engine_total = totals["dwc_top"] + copies * totals["dwc_slice"]

    for level in levels:
        lines += format_table(f"{level.name}: {totals[level.name]:.3f} mW", level_rows(level),
                              totals, engine_total if level is top else None)
        lines.append("")

    if engine_total is not None:
        rows = level_rows(top)
        for label, name, entry in level_rows(slice_level, f"{copies} x slice "):
            scaled = {key: value * copies for key, value in entry.items()}
            rows.append((label, name, scaled))
        scaled_totals = dict(totals)
        scaled_totals["dwc_slice"] = copies * totals["dwc_slice"]
        lines += format_table(f"engine: {engine_total:.3f} mW (top's own cells, {copies} slices, "
                              f"SRAM full-load figures)", rows, scaled_totals, engine_total)
        lines.append("")

    for level in levels:
        stray = sorted(instance for instance, unit in level.units.items() if unit == OTHER_REGISTERS)
        if stray:
            lines.append(f"{level.name}: {len(stray)} registers match no unit, first {stray[0]}")
        additions = Counter()
        for instance, cell in level.netlist.cells.items():
            if cell in level.macro_mw:
                additions[cell] += 1
        for cell, count in sorted(additions.items()):
            lines.append(f"{level.name}: {count} x {cell} at {level.macro_mw[cell]} mW added "
                         f"as the specification's full-load figure")
    return lines, engine_total


def main():
    parser = argparse.ArgumentParser(description="Power of each unit from the sign-off's instance table")
    parser.add_argument("level", nargs="*", metavar="FILE", help="instances.tsv and 9_final.v of one level")
    parser.add_argument("--top", nargs=2, metavar=("INSTANCES", "NETLIST"))
    parser.add_argument("--slice", nargs=2, metavar=("INSTANCES", "NETLIST"))
    parser.add_argument("--limits-dir", default=str(ROOT / "signoff"))
    parser.add_argument("--copies", type=int, default=4, help="slices in the engine")
    parser.add_argument("--leakage", help="slow-corner leakage table of the one level")
    parser.add_argument("--top-leakage", help="slow-corner leakage table of the top")
    parser.add_argument("--slice-leakage", help="slow-corner leakage table of the slice")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    pairs = []
    if args.level:
        if len(args.level) != 2:
            parser.error("give instances.tsv and 9_final.v of one level")
        pairs.append(args.level)
    pairs += [pair for pair in (args.slice, args.top) if pair]
    if not pairs:
        parser.error("no level given")
    try:
        levels = [Level(instances, netlist, args.limits_dir) for instances, netlist in pairs]
        names = [level.name for level in levels]
        if args.top and args.slice and sorted(names[-2:]) != ["dwc_slice", "dwc_top"]:
            raise InputError(f"--slice and --top netlists are {' and '.join(names[-2:])}")
        lines, _ = report(levels, args.copies)
        tables = [args.leakage] if args.level else []
        tables += [table for pair, table in ((args.slice, args.slice_leakage), (args.top, args.top_leakage)) if pair]
        figures = {}
        for level, table in zip(levels, tables):
            if table:
                more, ss, tt = leakage_report(level, read_leakage(table, level))
                lines += [""] + more
                figures[level.name] = (ss, tt)
        if len(figures) == 2:
            ss = figures["dwc_top"][0] + args.copies * figures["dwc_slice"][0]
            tt = figures["dwc_top"][1] + args.copies * figures["dwc_slice"][1]
            lines.append(f"engine leakage: {ss:.4f} mW at SS against {tt:.4f} mW at TT "
                         f"(top's own cells and {args.copies} x the slice's)")
    except (InputError, OSError) as error:
        print(f"power_units: {error}", file=sys.stderr)
        sys.exit(1)
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
