#!/usr/bin/env python3
"""Hold a placed block and its flow settings to the floorplan and scan targets.

usage: check_floorplan.py BLOCK DEF [--setup flow/BLOCK/setup.tcl] [--limits signoff/BLOCK.limits.toml]
Exit 1 and one line per fault when a target is missed.
"""
import argparse
import collections
import glob
import gzip
import os
import re
import sys
import tomllib

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# TARGETS
# Utilization is counted as cells, taps and macros over the core. At placement
# the clock tree, hold buffers and timing repair are still to come, so the
# window reaches down to where that growth ends at the target.
TARGETS = {
    "dwc_slice": {
        "aspect": 1.5,
        "utilization": (0.44, 0.55),
        "pins": {"*": "east"},
        "clock_corner": "north",
        "macros": {"fakeram_256x64": {"orient": {"MY"}, "count": 4, "flush": "west", "keepout_east": 8.0}},
        "chains": {"clk": 12},
        "routing_layer": "M6",
        "supply_layer": "M6",
    },
    "dwc_top": {
        "aspect": 2.0,
        "utilization": (0.0, 1.0),
        "pins": {
            "act_*": "west", "res_*": "east", "fab_s_*": "south", "fab_n_*": "north",
            "clk": "south", "rst_n": "south", "ring_*": "south", "scan_*": "south", "test_mode": "south",
        },
        "clock_middle": True,
        "fabric_columns": True,
        "macros": {
            "dwc_slice": {"count": 4, "orient_by_name": {"u_slice0": "R0", "u_slice1": "MX", "u_slice2": "MY", "u_slice3": "R180"}},
            "fakeram_256x128": {"orient": {"R0", "MX"}, "count": 2},
            "fakeram7_64x256": {"orient": {"R0", "MX"}, "count": 2, "flush": "east"},
        },
        "channel_max": 12.0,
        "chains": {"clk": 10, "ring_clk": 1},
        "routing_layer": "M7",
        "supply_layer": "M9",
    },
}
MAX_CHAIN = 512


# READERS
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(path):
    """Yields (section, statement) for each statement of a DEF file."""
    opener = gzip.open if path.endswith(".gz") else open
    section = None
    pending = []
    with opener(path, "rt") as handle:
        for line in handle:
            words = line.split()
            if not pending and words:
                if words[0] == "END" and len(words) > 1:
                    section = None
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "REGIONS", "GROUPS",
                                "BLOCKAGES", "TRACKS", "GCELLGRID") and words[0] != "TRACKS" and line.rstrip().endswith(";") and len(words) == 3:
                    section = words[0]
                    continue
            pending.append(line)
            if line.rstrip().endswith(";"):
                yield section, " ".join(pending)
                pending = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": None, "dbu": 1000.0}
    for section, statement in def_statements(path):
        words = statement.split()
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "UNITS":
                design["dbu"] = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers[:4]
            elif head == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            continue
        if head != "-":
            continue
        name = unescape(words[1])
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            location = (float(place.group(2)), float(place.group(3)), DEF_ORIENT[place.group(4)]) if place else None
            design["components"][name] = (words[2], location)
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "at": (float(place.group(2)), float(place.group(3))) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "NETS":
            design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
    return design


def unescape(name):
    return name.replace("\\", "")


def read_setup(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+::(\w+)\((\w+)\)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[(match.group(1), match.group(2))] = match.group(3).strip("{}")
    return settings


# CHECKS
class Report:
    def __init__(self):
        self.faults = []
        self.passed = 0

    def check(self, condition, item, text):
        if condition:
            self.passed += 1
        else:
            self.faults.append(f"{item}: {text}")


def edge_of(point, die, tolerance=0.5):
    x, y = point
    x0, y0, x1, y1 = die
    sides = []
    if abs(x - x0) <= tolerance:
        sides.append("west")
    if abs(x - x1) <= tolerance:
        sides.append("east")
    if abs(y - y0) <= tolerance:
        sides.append("south")
    if abs(y - y1) <= tolerance:
        sides.append("north")
    return sides


def pattern_match(name, pattern):
    base = name.split("[")[0]
    return re.fullmatch(pattern.replace("*", ".*"), base) is not None


def check_outline(report, design, targets, scale):
    x0, y0, x1, y1 = [value / scale for value in design["die"]]
    aspect = (x1 - x0) / (y1 - y0)
    report.check(abs(aspect - targets["aspect"]) <= 0.01 * targets["aspect"], "outline",
                 f"die {x1 - x0:.2f} x {y1 - y0:.2f} um has aspect {aspect:.3f}, target {targets['aspect']}")
    return (x0, y0, x1, y1)


def core_box(design, scale, sizes):
    boxes = []
    for x, y, count, step in design["rows"]:
        width = count * step / scale
        boxes.append((x / scale, y / scale, x / scale + width, y / scale + 0.27))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_utilization(report, design, targets, scale, sizes, core):
    area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    unknown = set()
    for master, location in design["components"].values():
        if master not in sizes:
            unknown.add(master)
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    report.check(not unknown, "utilization", f"no LEF size for {', '.join(sorted(unknown))}")
    share = used / area
    low, high = targets["utilization"]
    report.check(low <= share <= high, "utilization", f"{100 * share:.1f}% of the core, window {100 * low:.0f} to {100 * high:.0f}%")
    return share


def check_pins(report, design, targets, die, scale):
    placed = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            report.check(False, "pins", f"{name} is not placed")
            continue
        point = (pin["at"][0] / scale, pin["at"][1] / scale)
        placed[name] = point
        wanted = None
        for pattern, side in targets["pins"].items():
            if pattern == "*" or pattern_match(name, pattern):
                wanted = side
                break
        report.check(wanted is not None, "pins", f"{name} has no side in the plan")
        if wanted:
            report.check(wanted in edge_of(point, die), "pins", f"{name} at ({point[0]:.2f}, {point[1]:.2f}) is not on the {wanted} edge")
        layer = pin["layer"]
        report.check(layer in LAYERS and LAYERS.index(layer) <= LAYERS.index(targets["routing_layer"]), "layers",
                     f"pin {name} on {layer}, above {targets['routing_layer']}")
    if "clock_corner" in targets and "clk" in placed:
        ys = [point[1] for point in placed.values()]
        end = max(ys) if targets["clock_corner"] == "north" else min(ys)
        report.check(abs(placed["clk"][1] - end) < 1e-6, "pins", f"clk is not the {targets['clock_corner']}most pin")
    if targets.get("clock_middle") and "clk" in placed:
        middle = (die[0] + die[2]) / 2
        report.check(abs(placed["clk"][0] - middle) <= 1.0, "pins", f"clk at x {placed['clk'][0]:.2f}, middle {middle:.2f}")
    if targets.get("fabric_columns"):
        for name, point in placed.items():
            if name.startswith("fab_s_data[") or name == "fab_s_valid":
                partner = name.replace("fab_s_", "fab_n_")
                other = placed.get(partner)
                report.check(other is not None and abs(other[0] - point[0]) <= 0.1, "pins", f"{name} and {partner} are not at the same x")


def check_macros(report, design, targets, die, core, scale, sizes):
    placed = collections.defaultdict(list)
    for name, (master, location) in design["components"].items():
        if master in targets["macros"]:
            placed[master].append((name, location))
    for master, rule in targets["macros"].items():
        found = placed.get(master, [])
        report.check(len(found) == rule["count"], "macros", f"{len(found)} of {master}, plan {rule['count']}")
        width, height = sizes.get(master, (0.0, 0.0))
        for name, location in found:
            if location is None:
                report.check(False, "macros", f"{name} is not placed")
                continue
            x, y, orient = location[0] / scale, location[1] / scale, location[2]
            if "orient" in rule:
                report.check(orient in rule["orient"], "orientation", f"{name} is {orient}, plan {'/'.join(sorted(rule['orient']))}")
            if "orient_by_name" in rule:
                report.check(orient == rule["orient_by_name"].get(name), "orientation", f"{name} is {orient}, plan {rule['orient_by_name'].get(name)}")
            if rule.get("flush") == "west":
                report.check(abs(x - core[0]) <= 0.1 or any(abs(x - (other[1][0] / scale + width + rule.get("keepout_east", 0))) <= 0.1 for other in found if other[1]),
                             "macros", f"{name} at x {x:.2f} is neither on the core edge nor a gap behind another column")
            if rule.get("flush") == "east":
                report.check(abs(x + width - core[2]) <= 0.1, "macros", f"{name} ends at x {x + width:.2f}, core edge {core[2]:.2f}")
            if "keepout_east" in rule:
                check_keepout(report, design, name, (x + width, y, x + width + rule["keepout_east"], y + height), scale, sizes, targets)
    if "channel_max" in targets:
        slices = sorted((loc[1] / scale, name) for name, loc in placed.get("dwc_slice", []) if loc)
        height = sizes.get("dwc_slice", (0, 0))[1]
        rows = sorted(set(round(y, 3) for y, _ in slices))
        if len(rows) == 2:
            channel = rows[1] - rows[0] - height
            report.check(0 < channel <= targets["channel_max"] + 1e-6, "channel", f"{channel:.2f} um between slice rows, at most {targets['channel_max']}")


def check_keepout(report, design, macro, box, scale, sizes, targets):
    intruders = []
    for name, (master, location) in design["components"].items():
        if location is None or master in targets["macros"] or master not in sizes:
            continue
        x, y = location[0] / scale, location[1] / scale
        width, height = sizes[master]
        if x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1]:
            intruders.append(name)
    report.check(not intruders, "keep-outs", f"{len(intruders)} cells in front of {macro}, such as {intruders[:3]}")


def check_chains(report, design, targets):
    drivers = {}
    sinks = collections.defaultdict(list)
    port_nets = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_nets.setdefault(pin, []).append(net)
            elif pin in ("QN", "Q", "Y", "GCLK", "CON", "SN"):
                drivers[net] = (inst, pin)
            else:
                sinks[net].append((inst, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    masters = {name: master for name, (master, _) in design["components"].items()}
    counts = collections.Counter()
    chain_ports = sorted((name for name in design["pins"] if name.startswith("scan_in[")), key=lambda n: int(n[8:-1]))
    for port in chain_ports:
        index = port[8:-1]
        out_nets = set(port_nets.get(f"scan_out[{index}]", []))
        nets = port_nets.get(port, [])
        net = nets[0] if nets else None
        length = 0
        domain = None
        seen = set()
        while net is not None and net not in out_nets:
            net = through_buffers(net, sinks, net_of, masters, out_nets)
            if net in out_nets:
                break
            flops = [inst for inst, pin in sinks.get(net, []) if pin == "SI"]
            if len(flops) != 1 or flops[0] in seen:
                break
            flop = flops[0]
            seen.add(flop)
            length += 1
            flop_domain = clock_domain(net_of.get((flop, "CLK")), drivers, net_of, masters, design)
            domain = domain or flop_domain
            if flop_domain != domain:
                report.check(False, "chains", f"chain {index} mixes {domain} and {flop_domain} at {flop}")
            net = net_of.get((flop, "QN"))
        if length == 0:
            continue
        report.check(net in out_nets, "chains", f"chain {index} does not reach scan_out[{index}]")
        report.check(length <= MAX_CHAIN, "chains", f"chain {index} holds {length} flops, over {MAX_CHAIN}")
        counts[domain] += 1
    for domain, wanted in targets["chains"].items():
        report.check(counts[domain] == wanted, "chains", f"{counts[domain]} chains on {domain}, plan {wanted}")
    plain = [name for name, master in masters.items() if master.startswith("DFF")]
    return counts, plain


def through_buffers(net, sinks, net_of, masters, out_nets):
    """Follows a chain net through repair buffers and inverters to the net that holds the next SI or the scan output."""
    frontier = [net]
    for _ in range(20):
        for candidate in frontier:
            if candidate in out_nets or any(pin == "SI" for _, pin in sinks.get(candidate, [])):
                return candidate
        frontier = [net_of.get((inst, "Y")) for candidate in frontier for inst, pin in sinks.get(candidate, [])
                    if pin == "A" and masters.get(inst, "").startswith(("BUF", "INV"))]
        frontier = [candidate for candidate in frontier if candidate]
        if not frontier:
            break
    return net


def clock_domain(net, drivers, net_of, masters, design, depth=0):
    if net is None or depth > 20:
        return None
    if net in ("clk", "ring_clk"):
        return net
    if net not in drivers:
        for port, pin in design["pins"].items():
            if port in ("clk", "ring_clk") and net == port:
                return port
        return None
    inst, pin = drivers[net]
    master = masters.get(inst, "")
    source = "CLK" if master.startswith("ICG") else "A"
    return clock_domain(net_of.get((inst, source)), drivers, net_of, masters, design, depth + 1)


def check_settings(report, setup, limits, targets):
    top = setup.get(("routing", "max_layer"))
    report.check(top == targets["routing_layer"], "layers", f"flow routes up to {top}, plan {targets['routing_layer']}")
    locked = limits.get("routing", {}).get("top_layer")
    report.check(locked is None or locked == top, "layers", f"flow routes up to {top}, limits say {locked}")
    supply = limits.get("routing", {}).get("top_supply_layer")
    report.check(supply is None or supply == targets["supply_layer"], "layers", f"supply up to {targets['supply_layer']}, limits say {supply}")


def check_supply_pins(report, design, targets):
    supplies = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    if targets["supply_layer"] == "M6":
        report.check(supplies and all(pin["layer"] == "M6" for pin in supplies), "layers", "supply pins are not all on M6")


def kit_lefs():
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    return sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("block", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--setup")
    parser.add_argument("--limits")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    targets = TARGETS[arguments.block]
    setup = read_setup(arguments.setup or f"flow/{arguments.block}/setup.tcl")
    with open(arguments.limits or f"signoff/{arguments.block}.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)
    lefs = [path for path in kit_lefs() if "asap7_tech" not in path] + arguments.lef
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)
    scale = design["dbu"]

    report = Report()
    die = check_outline(report, design, targets, scale)
    core = core_box(design, scale, sizes)
    share = check_utilization(report, design, targets, scale, sizes, core)
    check_pins(report, design, targets, die, scale)
    check_macros(report, design, targets, die, core, scale, sizes)
    counts, plain = check_chains(report, design, targets)
    check_settings(report, setup, limits, targets)
    check_supply_pins(report, design, targets)

    print(f"{arguments.block}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"utilization {100 * share:.1f}%, chains {dict(counts)}, plain flops {len(plain)}")
    for fault in report.faults:
        print(f"FAIL {fault}")
    print(f"{report.passed} passed, {len(report.faults)} failed")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
