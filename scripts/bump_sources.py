#!/usr/bin/env python3
"""Writes the top's bump feed points into the [power] table of its sign-off
configuration, between the marker comments."""
import argparse
import pathlib
import re

# BUMP PLAN
# Each rail has a bump every 50 um in both directions, the VSS rows halfway
# between the VDD rows. A bump lands on the M9 strap of its rail that runs
# under the middle of its 16 um pad, and feeds it at five points along the
# pad, on the part of the strap inside the grid. The strap centres follow the M9 straps of the top's grid (pitch 10 um,
# VDD at 6.28 um and VSS at 3.48 um from the die's west edge).
PITCH = 50.0
PAD = 16.0
POINTS = 5
DIE = (441.18, 220.59)
STRAPS = (5.98, 215.78)
RAILS = {
    "VDD": {"columns": [16.28 + PITCH * i for i in range(9)], "rows": [10.3 + PITCH * j for j in range(5)]},
    "VSS": {"columns": [43.48 + PITCH * i for i in range(8)], "rows": [35.3 + PITCH * j for j in range(4)]},
}
BEGIN = "# BEGIN BUMPS (written by scripts/bump_sources.py)"
END = "# END BUMPS"


def points(rail):
    plan = RAILS[rail]
    result = []
    for y in plan["rows"]:
        for x in plan["columns"]:
            assert PAD / 2 <= x <= DIE[0] - PAD / 2, f"{rail} bump at x {x} leaves the die"
            for k in range(POINTS):
                offset = -PAD / 2 + PAD * k / (POINTS - 1)
                result.append((x, min(STRAPS[1], max(STRAPS[0], round(y + offset, 2)))))
    return result


def block():
    lines = [BEGIN]
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        row = []
        for x, y in points(rail):
            row.append(f'["M9", {x:.2f}, {y:.2f}]')
            if len(row) == POINTS:
                lines.append("  " + ", ".join(row) + ",")
                row = []
        lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", type=pathlib.Path)
    args = parser.parse_args()
    text = args.config.read_text()
    pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        raise SystemExit(f"{args.config}: no bump markers")
    args.config.write_text(pattern.sub(lambda _: block(), text))


if __name__ == "__main__":
    main()
