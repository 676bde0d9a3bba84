#!/usr/bin/env python3
"""Hold the spare cells of a placed block to their module, ties and coverage."""
import argparse
import collections
import gzip
import math
import os
import re
import sys

# Numerical libraries start a thread per core on import otherwise.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")
try:
    import numpy
except ImportError:
    numpy = None

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import DEF_ORIENT, Report, unescape  # noqa: E402

SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_(\d+|tie)$")
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SETTING = re.compile(r"\s*set\s+::spares\((\w+)\)\s+(.*)$")
LIBRARY_KEYS = ("module", "tie", "cluster_radius")
BLOCK_KEYS = ("pitch", "max_distance")
SWAPPED = {"R90", "R270", "MX90", "MY90"}
SAMPLE_STEP = 1.0               # um
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP PRE", "ENDCAP POST"}
CHUNK = 65536                   # sample points per distance pass


def fail_input(text):
    print(f"FAIL input: {text}")
    sys.exit(1)


def base_name(master):
    return KIT_SUFFIX.sub("", master)


# SETTINGS
def read_settings(flow_dir, block):
    settings = {}
    for path, keys in ((os.path.join(flow_dir, "lib", "spares.tcl"), LIBRARY_KEYS),
                       (os.path.join(flow_dir, block, "setup.tcl"), BLOCK_KEYS)):
        if not os.path.exists(path):
            fail_input(f"{path} does not exist")
        found = {}
        with open(path) as handle:
            for line in handle:
                match = SETTING.match(line)
                if match:
                    found[match.group(1)] = match.group(2).split(";#")[0].strip().strip("{}").strip()
        for key in keys:
            if not found.get(key):
                fail_input(f"{path} sets no ::spares({key})")
            settings[key] = found[key]

    words = settings["module"].split()
    if not words or len(words) % 2 or not all(count.isdigit() and int(count) > 0 for count in words[1::2]):
        fail_input(f"::spares(module) is not a list of masters and counts: {settings['module']}")
    module = []
    for master, count in zip(words[::2], words[1::2]):
        module.append((master, int(count)))
    try:
        numbers = {key: float(settings[key]) for key in ("cluster_radius", "pitch", "max_distance")}
    except ValueError as error:
        fail_input(f"spare settings: {error}")
    # Keep-outs are optional boxes in um, {{x0 y0 x1 y1} ...}.
    keepouts = []
    with open(os.path.join(flow_dir, block, "setup.tcl")) as handle:
        for line in handle:
            match = SETTING.match(line)
            if match and match.group(1) == "keepout":
                values = re.findall(r"-?\d+(?:\.\d+)?", match.group(2).split(";#")[0])
                if not values or len(values) % 4:
                    fail_input(f"::spares(keepout) is not a list of boxes: {match.group(2).strip()}")
                keepouts += [tuple(float(value) for value in values[index:index + 4]) for index in range(0, len(values), 4)]
    return {"module": module, "tie": settings["tie"], "keepouts": keepouts, **numbers}


# LEF
def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        if not os.path.exists(path):
            fail_input(f"{path} does not exist")
        macro = pin = site = None
        properties = ended = False
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                head = words[0]
                if properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None and site is None:
                    if head == "PROPERTYDEFINITIONS":
                        properties = True
                    elif head == "MACRO" and len(words) == 2:
                        macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                    elif head == "SITE" and len(words) >= 2 and ";" not in words:
                        site = words[1]
                    elif head == "END" and words[1:2] == ["LIBRARY"]:
                        ended = True
                    continue
                if site is not None:
                    if head == "SIZE" and len(words) >= 4:
                        sites[site] = (float(words[1]), float(words[3]))
                    elif head == "END" and words[1:2] == [site]:
                        site = None
                    continue
                if pin is not None:
                    if head == "DIRECTION":
                        pin["direction"] = words[1]
                    elif head == "USE":
                        pin["use"] = words[1]
                    elif head == "END" and words[1:2] == [pin["name"]]:
                        pin = None
                    continue
                if head == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif head == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif head == "PIN" and len(words) >= 2:
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif head == "END" and words[1:2] == [macro["name"]]:
                    macros.setdefault(macro["name"], macro)
                    macro = None
        if macro is not None or site is not None or not ended:
            fail_input(f"{path} has no END LIBRARY or ends inside a MACRO or SITE, so it is truncated")
    return macros, sites


# DEF
SECTIONS_READ = {"COMPONENTS", "NETS", "BLOCKAGES"}
ROW = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
RECT = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    if not os.path.exists(path):
        fail_input(f"{path} does not exist")
    design = {"dbu": None, "die": None, "rows": [], "components": {}, "nets": {},
              "blockages": [], "soft_blockages": 0}
    opener = gzip.open if path.endswith(".gz") else open
    section = None
    declared = 0
    start = 0
    body = []
    pending = ""
    ended = False
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if stripped.startswith("#"):
                stripped = ""
            if not stripped and section not in SECTIONS_READ:
                continue
            if section is not None:
                if stripped == f"END {section}":
                    if section in SECTIONS_READ:
                        read_section(design, path, section, declared, start, "\n".join(body))
                    section = None
                    body = []
                elif section in SECTIONS_READ:
                    body.append(stripped)
                continue
            words = stripped.split()
            if words == ["END", "DESIGN"]:
                ended = True
                continue
            if not pending and len(words) == 3 and words[1].isdigit() and words[2] == ";":
                section, declared, start = words[0], int(words[1]), number + 1
                continue
            if not pending and words == ["PROPERTYDEFINITIONS"]:
                section, declared, start = words[0], 0, number + 1
                continue
            pending = f"{pending} {stripped}" if pending else stripped
            if pending.endswith(";"):
                read_header(design, path, number, pending)
                pending = ""
    if not ended or section is not None:
        fail_input(f"{path} has no END DESIGN, so it is truncated or still being written")
    if design["dbu"] is None or design["die"] is None or not design["rows"]:
        fail_input(f"{path} holds no UNITS, DIEAREA or ROW")
    return design


def read_header(design, path, number, statement):
    head = statement.split()[0]
    if head == "UNITS":
        match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", statement)
        if not match:
            fail_input(f"{path} line {number} cannot be read: {statement[:80]}")
        design["dbu"] = float(match.group(1))
    elif head == "DIEAREA":
        points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        if len(points) < 2:
            fail_input(f"{path} line {number} cannot be read: {statement[:80]}")
        design["die"] = (min(x for x, _ in points), min(y for _, y in points),
                         max(x for x, _ in points), max(y for _, y in points))
    elif head == "ROW":
        match = ROW.match(statement)
        if not match:
            fail_input(f"{path} line {number} cannot be read: {statement[:80]}")
        site, x, y, orient, across, up, step_x, step_y = match.groups()
        design["rows"].append((site, float(x), float(y), orient, int(across or 1), int(up or 1),
                               float(step_x or 0), float(step_y or 0)))


def read_section(design, path, section, declared, start, text):
    readers = {"COMPONENTS": read_component, "NETS": read_net, "BLOCKAGES": read_blockage}
    count = 0
    position = 0
    for match in re.finditer(r"[^;]*;", text):
        position = match.end()
        statement = match.group(0)[:-1].strip()
        if not statement:
            continue
        count += 1
        try:
            words = statement.split()
            if words[0] != "-" or len(words) < 2:
                raise ValueError("cannot be read")
            readers[section](design, statement, words)
        except ValueError as error:
            line = start + text.count("\n", 0, match.start() + len(match.group(0)) - len(match.group(0).lstrip()))
            fail_input(f"{path} line {line} in {section} {error}: {statement[:80]}")
    if text[position:].strip():
        fail_input(f"{path} has an unterminated statement at the end of {section}")
    if count != declared:
        fail_input(f"{path} {section} declares {declared} statements and holds {count}")


def read_component(design, statement, words):
    if len(words) < 3 or words[2].startswith(("+", "(")):
        raise ValueError("cannot be read")
    place = PLACEMENT.search(statement)
    if place is None and re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\b", statement):
        raise ValueError("has a placement that cannot be read")
    if place and place.group(4) not in DEF_ORIENT:
        raise ValueError(f"has an unknown orientation {place.group(4)}")
    halo = re.search(r"\+\s*HALO\s+(SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
    design["components"][unescape(words[1])] = {
        "master": words[2],
        "status": place.group(1) if place else "UNPLACED",
        "at": (float(place.group(2)), float(place.group(3))) if place else None,
        "orient": DEF_ORIENT[place.group(4)] if place else None,
        "halo": tuple(float(value) for value in halo.groups()[1:]) if halo and not halo.group(1) else None,
    }


def read_net(design, statement, words):
    head = re.split(r"\s\+\s*(?=[A-Z])", statement.replace("+ SYNTHESIZED", ""), maxsplit=1)[0]
    parts = head.split(None, 2)
    rest = parts[2] if len(parts) > 2 else ""
    if CONNECTION.sub("", rest).replace("MUSTJOIN", "").strip():
        raise ValueError("cannot be read")
    design["nets"][unescape(words[1])] = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(rest)]


def read_blockage(design, statement, words):
    if words[1] == "LAYER":
        return
    if words[1] != "PLACEMENT":
        raise ValueError("cannot be read")
    if re.search(r"\+\s*(SOFT|PARTIAL)\b", statement):
        design["soft_blockages"] += 1
        return
    rects = RECT.findall(statement)
    if not rects or "POLYGON" in statement:
        raise ValueError("is a placement blockage that is not a list of rectangles")
    for rect in rects:
        design["blockages"].append(tuple(float(value) for value in rect))


# GEOMETRY
def footprint(cell, macros, scale):
    width, height = macros[cell["master"]]["size"]
    if cell["orient"] in SWAPPED:
        width, height = height, width
    x, y = cell["at"][0] / scale, cell["at"][1] / scale
    return (x, y, x + width, y + height)


def footprint_area(cell, macros):
    width, height = macros[cell["master"]]["size"]
    return width * height


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# CLUSTERS
def find_clusters(design):
    clusters = collections.defaultdict(dict)
    for name in design["components"]:
        match = SPARE_NAME.match(name)
        if match:
            member = match.group(3)
            clusters[(int(match.group(1)), int(match.group(2)))][int(member) if member.isdigit() else member] = name
    return clusters


def check_cluster(report, design, macros, settings, members, key, cells, scale):
    label = f"{key[0]}_{key[1]}"
    cell_of = design["components"]
    faults = []
    expected = {index: master for index, master in enumerate(members)}
    expected["tie"] = settings["tie"]
    for member in cells:
        if member not in expected:
            faults.append(f"{cells[member]} is not in the module of {len(members)} members")
    placed = []
    for member, master in expected.items():
        name = cells.get(member, f"spare_{label}_{member}")
        if member not in cells:
            faults.append(f"lacks {name} ({master})")
            continue
        cell = cell_of[name]
        if base_name(cell["master"]) != master:
            faults.append(f"{name} is {cell['master']}, the module has {master} there")
        if cell["status"] not in ("PLACED", "FIXED"):
            faults.append(f"{name} is {cell['status']}")
            continue
        placed.append((name, centre(footprint(cell, macros, scale))))

    middle = None
    if placed:
        # The median keeps one stray cell from dragging the centre towards it.
        middle = (sorted(point[0] for _, point in placed)[len(placed) // 2],
                  sorted(point[1] for _, point in placed)[len(placed) // 2])
        for name, point in placed:
            distance = math.dist(point, middle)
            if distance > settings["cluster_radius"] + 1e-9:
                faults.append(f"{name} is {distance:.1f} um from the cluster centre "
                              f"({middle[0]:.1f}, {middle[1]:.1f}), at most {settings['cluster_radius']}")
    report.check(not faults, "cluster", f"{label} not full: {faults[0] if faults else ''}")
    for fault in faults[1:]:
        report.check(False, "cluster", f"{label} not full: {fault}")
    return None if faults else middle


def check_connections(report, design, macros, settings, key, cells, net_of):
    label = f"{key[0]}_{key[1]}"
    tie_net = f"spare_{label}_tie_lo"
    nets = design["nets"]
    wanted = set()
    tie_name = cells.get("tie")
    if tie_name:
        tie_master = macros[design["components"][tie_name]["master"]]
        outputs = [pin for pin, view in tie_master["pins"].items() if view["use"] not in ("POWER", "GROUND")]
        for pin in outputs:
            on = net_of.get((tie_name, pin))
            report.check(on == tie_net, "connection", f"{tie_name} {pin} is on {on or 'no net'}, not {tie_net}")
            wanted.add((tie_name, pin))
    report.check(tie_net in nets, "connection", f"no net {tie_net}")

    for member, name in sorted((member, name) for member, name in cells.items() if member != "tie"):
        view = macros[design["components"][name]["master"]]
        for pin, attributes in sorted(view["pins"].items()):
            if attributes["use"] in ("POWER", "GROUND"):
                continue
            on = net_of.get((name, pin))
            if attributes["direction"] == "INPUT":
                wanted.add((name, pin))
                report.check(on == tie_net, "connection", f"{name} {pin} is on {on or 'no net'}, not {tie_net}")
            elif attributes["direction"] and attributes["direction"].startswith("OUTPUT"):
                report.check(on is None, "connection", f"{name} output {pin} is on net {on}, it must be unconnected")
            else:
                report.check(False, "connection", f"{name} {pin} has direction {attributes['direction']}")

    extra = [f"{inst}/{pin}" for inst, pin in nets.get(tie_net, []) if (inst, pin) not in wanted]
    report.check(not extra, "connection", f"{tie_net} also reaches {', '.join(extra[:5])}")


# COVERAGE
def standard_cell_area(design, macros, sites, scale):
    x0, y0, x1, y1 = [value / scale for value in design["die"]]
    xs = numpy.arange(math.floor(x0) + SAMPLE_STEP / 2, x1, SAMPLE_STEP)
    ys = numpy.arange(math.floor(y0) + SAMPLE_STEP / 2, y1, SAMPLE_STEP)
    mask = numpy.zeros((len(ys), len(xs)), dtype=bool)

    def paint(box, value):
        left, right = numpy.searchsorted(xs, [box[0], box[2]])
        bottom, top = numpy.searchsorted(ys, [box[1], box[3]])
        mask[bottom:top, left:right] = value

    for site, x, y, orient, across, up, step_x, step_y in design["rows"]:
        if site not in sites:
            fail_input(f"no LEF view of site {site}")
        width, height = sites[site]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = x / scale, y / scale
        paint((x, y, x + (across - 1) * step_x / scale + width, y + (up - 1) * step_y / scale + height), True)

    removed = 0
    for cell in design["components"].values():
        view = macros[cell["master"]]
        if cell["at"] is None or not (view["class"] or "").startswith("BLOCK"):
            continue
        box = footprint(cell, macros, scale)
        # A hard halo keeps cells out just as a placement blockage does.
        if cell["halo"]:
            left, bottom, right, top = [value / scale for value in cell["halo"]]
            box = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
        paint(box, False)
        removed += 1
    for rect in design["blockages"]:
        paint([value / scale for value in rect], False)
    rows, columns = numpy.nonzero(mask)
    return numpy.column_stack((xs[columns], ys[rows])), removed


def farthest_point(points, centres):
    targets = numpy.array(centres)
    best = (-1.0, None, None)
    for first in range(0, len(points), CHUNK):
        chunk = points[first:first + CHUNK]
        distances = numpy.hypot(chunk[:, None, 0] - targets[None, :, 0], chunk[:, None, 1] - targets[None, :, 1])
        nearest = distances.min(axis=1)
        index = int(nearest.argmax())
        if nearest[index] > best[0]:
            best = (float(nearest[index]), tuple(chunk[index]), int(distances[index].argmin()))
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("block")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="extend", nargs="+", default=[])
    parser.add_argument("--flow-dir", default="flow")
    arguments = parser.parse_args()

    if numpy is None:
        fail_input("numpy is not installed for this Python")
    settings = read_settings(arguments.flow_dir, arguments.block)
    if not arguments.lef:
        fail_input("no LEF files given")
    macros, sites = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    scale = design["dbu"]

    unknown = sorted({cell["master"] for cell in design["components"].values() if cell["master"] not in macros})
    if unknown:
        fail_input(f"no LEF view of {', '.join(unknown[:5])}")
    sizeless = sorted({cell["master"] for cell in design["components"].values() if macros[cell["master"]]["size"] is None})
    if sizeless:
        fail_input(f"no LEF size of {', '.join(sizeless[:5])}")
    clusters = find_clusters(design)
    if not clusters:
        fail_input(f"{arguments.def_file} holds no spare cells (spare_<column>_<row>_<index>)")

    members = [master for master, count in settings["module"] for _ in range(count)]
    report = Report()
    print(f"{arguments.block}: {arguments.def_file}")
    print(f"module {' '.join(f'{master} {count}' for master, count in settings['module'])}, tie {settings['tie']}, "
          f"pitch {settings['pitch']} um, cluster radius {settings['cluster_radius']} um, "
          f"largest distance {settings['max_distance']} um")

    # COUNTS
    print(f"{'base master':<16} {'per cluster':>11} {'clusters':>9} {'total':>7} {'area um2':>9}")
    table = [(master, count, [index for index, name in enumerate(members) if name == master])
             for master, count in settings["module"]]
    table.append((f"{settings['tie']} (tie)", 1, ["tie"]))
    all_cells = all_area = 0
    for label, count, indices in table:
        names = [cells[index] for cells in clusters.values() for index in indices if index in cells]
        holding = sum(1 for cells in clusters.values() if all(index in cells for index in indices))
        area = sum(footprint_area(design["components"][name], macros) for name in names)
        all_cells += len(names)
        all_area += area
        print(f"{label:<16} {count:>11} {holding:>9} {len(names):>7} {area:>9.2f}")
    print(f"{'spares':<16} {len(members) + 1:>11} {len(clusters):>9} {all_cells:>7} {all_area:>9.2f}")

    # CLUSTERS AND TIES
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if SPARE_NAME.match(inst):
                if (inst, pin) in net_of:
                    report.check(False, "connection", f"{inst} {pin} is on both {net_of[(inst, pin)]} and {net}")
                net_of[(inst, pin)] = net
    centres = {}
    for key in sorted(clusters):
        middle = check_cluster(report, design, macros, settings, members, key, clusters[key], scale)
        if middle is not None:
            centres[key] = middle
        check_connections(report, design, macros, settings, key, clusters[key], net_of)
    columns = sorted({key[0] for key in clusters})
    grid_rows = sorted({key[1] for key in clusters})
    partial = [f"{key[0]}_{key[1]}" for key in sorted(clusters) if key not in centres]
    print(f"clusters: {len(clusters)} found in columns {columns[0]} to {columns[-1]} and rows {grid_rows[0]} to {grid_rows[-1]}, "
          f"{len(centres)} full" + (f", not full: {' '.join(partial)}" if partial else ""))

    # COVERAGE
    points, removed = standard_cell_area(design, macros, sites, scale)
    if not len(points):
        fail_input(f"{arguments.def_file} has no standard-cell area left after rows, macros and blockages")
    print(f"standard-cell area: {len(points)} sample points on a {SAMPLE_STEP:g} um grid, {len(design['rows'])} rows less "
          f"{removed} macros and {len(design['blockages'])} hard blockages ({design['soft_blockages']} soft ones kept)")
    if not centres:
        report.check(False, "coverage", "no full cluster")
    else:
        keys = sorted(centres)
        distance, point, nearest = farthest_point(points, [centres[key] for key in keys])
        column, row = keys[nearest]
        print(f"coverage: largest distance {distance:.1f} um at ({point[0]:.1f}, {point[1]:.1f}) to cluster {column}_{row}")
        report.check(distance <= settings["max_distance"] + 1e-9, "coverage",
                     f"{distance:.1f} um from ({point[0]:.1f}, {point[1]:.1f}) to the nearest full cluster "
                     f"{column}_{row}, at most {settings['max_distance']}")

    # KEEP-OUTS
    # The cells in each keep-out are counted by their origin, so that a run
    # can show the area got no fuller; a spare there fails.
    for box in settings["keepouts"]:
        x0, y0, x1, y1 = box
        design_cells = spare_cells = 0
        for name, cell in design["components"].items():
            if cell["at"] is None or macros[cell["master"]]["class"] in PHYSICAL_CLASSES:
                continue
            x, y = cell["at"][0] / scale, cell["at"][1] / scale
            if x0 <= x < x1 and y0 <= y < y1:
                if SPARE_NAME.match(name):
                    spare_cells += 1
                else:
                    design_cells += 1
        print(f"keep-out ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um: {design_cells} cells, {spare_cells} spares")
        report.check(spare_cells == 0, "keep-out", f"{spare_cells} spare cells in the keep-out ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")

    for fault in report.faults:
        print(f"FAIL {fault}")
    print(f"{report.passed} passed, {len(report.faults)} failed")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
