#!/usr/bin/env python3
"""Hold a routed block to its cell share, utilization, outline and channel targets."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

# TARGETS
MAX_SLVT_SHARE = 0.32           # of standard cells
MAX_HOLD_SHARE = 0.10           # of standard cell area
MAX_PLAIN_CHANNEL = 12.0        # um between slices
TARGETS = {
    "dwc_slice": {"aspect": 1.5, "utilization": (0.53, 0.55)},
    "dwc_top": {"aspect": 2.0, "utilization": (0.0, 1.0)},
}

# A gap between slices is a plain channel unless it holds a macro or logic
# near the placement density. Cell density alone does not tell them apart,
# because the placer spreads logic into the row channel about as thinly as
# over the spine, which holds the descriptor SRAMs.
LOGIC_DENSITY = 0.40

# Taps, fill and decap are physical cells and stay out of every count.
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP PRE", "ENDCAP POST"}
HOLD_NAME = re.compile(r"hold\d+$")
# Spare cells are counted apart, so that the shares judge the design's own cells.
SPARE_NAME = re.compile(r"spare_\d+_\d+_(\d+|tie)$")
SLVT_SUFFIX = "_SL"


# READERS
def read_lef_classes(paths):
    classes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words and words[0] == "CLASS" and name not in classes:
                    classes[name] = " ".join(words[1:])
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return classes


def def_complete(path):
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        handle.seek(max(0, handle.tell() - 200))
        return b"END DESIGN" in handle.read()


def load(path):
    if not os.path.exists(path):
        fail_input(f"{path} does not exist")
    if not def_complete(path):
        fail_input(f"{path} has no END DESIGN, so it is truncated or still being written")
    design = check_floorplan.read_def(path)
    if not design["components"] or design["die"] is None or not design["rows"]:
        fail_input(f"{path} holds no components, die or rows")
    return design


def fail_input(text):
    print(f"FAIL input: {text}")
    sys.exit(1)


# COUNTS
def cell_counts(design, sizes, classes):
    counts = {"cells": 0, "slvt": 0, "area": 0.0, "slvt_area": 0.0, "hold": 0, "hold_area": 0.0,
              "physical": 0, "macros": 0, "spares": 0, "spare_area": 0.0, "unknown": set()}
    for name, (master, _) in design["components"].items():
        if master not in sizes or master not in classes:
            counts["unknown"].add(master)
            continue
        kind = classes[master]
        if kind.startswith(("BLOCK", "PAD", "RING", "COVER")):
            counts["macros"] += 1
            continue
        if kind in PHYSICAL_CLASSES:
            counts["physical"] += 1
            continue
        width, height = sizes[master]
        area = width * height
        if SPARE_NAME.match(name):
            counts["spares"] += 1
            counts["spare_area"] += area
            continue
        counts["cells"] += 1
        counts["area"] += area
        if master.endswith(SLVT_SUFFIX):
            counts["slvt"] += 1
            counts["slvt_area"] += area
        if HOLD_NAME.match(name):
            counts["hold"] += 1
            counts["hold_area"] += area
    return counts


def check_shares(report, label, counts):
    report.check(not counts["unknown"], "input", f"{label}: no LEF view of {', '.join(sorted(counts['unknown']))}")
    report.check(counts["cells"] > 0, "input", f"{label}: no standard cells")
    if not counts["cells"]:
        return
    slvt = counts["slvt"] / counts["cells"]
    hold = counts["hold_area"] / counts["area"]
    report.check(slvt <= MAX_SLVT_SHARE, "slvt", f"{label}: {100 * slvt:.1f}% of cells are SLVT, at most {100 * MAX_SLVT_SHARE:.0f}%")
    report.check(hold < MAX_HOLD_SHARE, "hold", f"{label}: hold buffers are {100 * hold:.1f}% of cell area, under {100 * MAX_HOLD_SHARE:.0f}%")
    print(f"{label:<22} {counts['cells']:>8} {counts['slvt']:>7} {100 * slvt:>6.1f}% {100 * counts['slvt_area'] / counts['area']:>6.1f}% "
          f"{counts['hold']:>6} {counts['hold_area']:>9.1f} {counts['area']:>10.1f} {100 * hold:>6.1f}%")
    print(f"{'  spares':<22} {counts['spares']:>8} {'':>7} {'':>7} {'':>7} {'':>6} {'':>9} {counts['spare_area']:>10.1f}")


def combine(parts):
    keys = ("cells", "slvt", "area", "slvt_area", "hold", "hold_area", "physical", "macros", "spares", "spare_area")
    total = {key: 0 for key in keys}
    total["unknown"] = set()
    for counts, copies in parts:
        for key in total:
            if key == "unknown":
                total[key] |= counts[key]
            else:
                total[key] += copies * counts[key]
    return total


# CHANNELS
def check_channels(report, design, sizes, classes, scale):
    if "dwc_slice" not in sizes:
        report.check(False, "input", "no LEF view of dwc_slice for the channels")
        return
    width, height = sizes["dwc_slice"]
    boxes = []
    for name, (master, location) in design["components"].items():
        if master == "dwc_slice" and location:
            x, y, orient = location[0] / scale, location[1] / scale, location[2]
            w, h = (height, width) if orient in ("R90", "R270", "MX90", "MY90") else (width, height)
            boxes.append((name, (x, y, x + w, y + h)))
    report.check(len(boxes) == 4, "channel", f"{len(boxes)} placed slices, plan 4")
    cells = []
    macros = []
    for name, (master, location) in design["components"].items():
        if location is None or master not in sizes or master == "dwc_slice" or SPARE_NAME.match(name):
            continue
        if classes.get(master) in PHYSICAL_CLASSES:
            continue
        x, y = location[0] / scale, location[1] / scale
        box = (x, y, x + sizes[master][0], y + sizes[master][1])
        if classes.get(master, "BLOCK").startswith("BLOCK"):
            macros.append(box)
        else:
            cells.append(box)

    print(f"{'channel':<22} {'axis':>8} {'width um':>9} {'cells':>7} {'density':>8}  kind")
    boxes.sort()
    for index, (first, a) in enumerate(boxes):
        for second, b in boxes[index + 1:]:
            gap = channel_between(a, b)
            if gap is None:
                continue
            axis, region = gap
            span = region[2] - region[0] if axis == "row" else region[3] - region[1]
            wide = region[3] - region[1] if axis == "row" else region[2] - region[0]
            used = sum(overlap(cell, region) for cell in cells)
            count = sum(1 for cell in cells if overlap(cell, region) > 0)
            density = used / (span * wide) if span * wide > 0 else 0.0
            holds_macro = any(overlap(macro, region) > 0 for macro in macros)
            plain = density < LOGIC_DENSITY and not holds_macro
            kind = "plain" if plain else "macros and logic" if holds_macro else "logic"
            print(f"{first + '/' + second:<22} {axis:>8} {wide:>9.2f} {count:>7} {100 * density:>7.1f}%  {kind}")
            report.check(wide > 0, "channel", f"{first} and {second} overlap")
            if plain:
                report.check(wide <= MAX_PLAIN_CHANNEL + 1e-6, "channel",
                             f"{wide:.2f} um plain {axis} channel between {first} and {second}, at most {MAX_PLAIN_CHANNEL}")


def channel_between(a, b):
    """The gap between two facing slices: ('row', box) for slices stacked
    vertically, ('column', box) for slices side by side, or None."""
    x_low, x_high = max(a[0], b[0]), min(a[2], b[2])
    y_low, y_high = max(a[1], b[1]), min(a[3], b[3])
    if x_high - x_low > 1.0:
        lower, upper = (a, b) if a[1] < b[1] else (b, a)
        return "row", (x_low, lower[3], x_high, upper[1])
    if y_high - y_low > 1.0:
        left, right = (a, b) if a[0] < b[0] else (b, a)
        return "column", (left[2], y_low, right[0], y_high)
    return None


def overlap(cell, region):
    width = min(cell[2], region[2]) - max(cell[0], region[0])
    height = min(cell[3], region[3]) - max(cell[1], region[1])
    return width * height if width > 0 and height > 0 else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("block", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--slice-def", help="the slice's final DEF, to count the whole engine at the top")
    arguments = parser.parse_args()

    lefs = check_floorplan.kit_lefs() + arguments.lef
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing or len(lefs) < 3:
        fail_input(f"LEF files missing: {missing or 'kit LEFs'}")
    sizes = check_floorplan.read_lef_sizes([path for path in lefs if "asap7_tech" not in path])
    classes = read_lef_classes(lefs)
    design = load(arguments.def_file)
    scale = design["dbu"]
    report = check_floorplan.Report()
    targets = TARGETS[arguments.block]

    # OUTLINE AND UTILIZATION
    die = check_floorplan.check_outline(report, design, targets, scale)
    core = check_floorplan.core_box(design, scale, sizes)
    share = check_floorplan.check_utilization(report, design, targets, scale, sizes, core)
    print(f"{arguments.block}: {arguments.def_file}")
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, aspect {(die[2] - die[0]) / (die[3] - die[1]):.3f} "
          f"(target {targets['aspect']}), core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    low, high = targets["utilization"]
    window = f"target {100 * low:.0f} to {100 * high:.0f}%" if high < 1.0 else "no target"
    print(f"utilization {100 * share:.1f}% (standard cells, taps and macros over the core, {window})")

    # SHARES
    counts = cell_counts(design, sizes, classes)
    print(f"excluded: {counts['physical']} taps, fill and decap cells, {counts['macros']} macros")
    print(f"{'level':<22} {'cells':>8} {'SLVT':>7} {'share':>7} {'area':>7} {'hold':>6} {'hold um2':>9} {'cell um2':>10} {'share':>7}")
    check_shares(report, arguments.block, counts)
    if arguments.slice_def:
        slice_design = load(arguments.slice_def)
        slice_counts = cell_counts(slice_design, sizes, classes)
        copies = sum(1 for master, _ in design["components"].values() if master == "dwc_slice")
        check_shares(report, "dwc_slice", slice_counts)
        check_shares(report, f"engine ({copies} slices)",
                     combine([(counts, 1), (slice_counts, copies)]))

    # CHANNELS
    if arguments.block == "dwc_top":
        check_channels(report, design, sizes, classes, scale)

    for fault in report.faults:
        print(f"FAIL {fault}")
    print(f"{report.passed} passed, {len(report.faults)} failed")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
