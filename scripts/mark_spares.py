#!/usr/bin/env python3
"""Mark each spare cluster of a layout picture with a ring."""
import argparse
import re
import subprocess
import sys

SPARE = re.compile(r"^\s*-\s+(spare_(\d+)_(\d+)_(?:\d+|tie))\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("out")
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel of the picture")
    parser.add_argument("--radius", type=float, default=4.0, help="ring radius, um")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE)
    if not units or not die:
        print(f"FAIL input: {arguments.def_file} has no UNITS or DIEAREA")
        return 1
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())

    clusters = {}
    for line in text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")].splitlines():
        match = SPARE.match(line)
        if match:
            clusters.setdefault((match.group(2), match.group(3)), []).append(
                (int(match.group(4)) / scale, int(match.group(5)) / scale))
    if not clusters:
        print(f"FAIL input: {arguments.def_file} holds no spare cells")
        return 1

    # DRAW
    rings = []
    radius = max(arguments.radius / arguments.resolution, 4.0)
    for places in clusters.values():
        x = (sum(place[0] for place in places) / len(places) - x0) / arguments.resolution
        y = (y1 - sum(place[1] for place in places) / len(places)) / arguments.resolution
        rings += ["-draw", f"circle {x:.1f},{y:.1f} {x + radius:.1f},{y:.1f}"]
    command = ["convert", arguments.picture, "-fill", "none", "-stroke", "#ff00ff", "-strokewidth",
               str(max(2, round(radius / 4)))] + rings + [arguments.out]
    subprocess.run(command, check=True)
    print(f"{len(clusters)} spare clusters marked on {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
