#!/usr/bin/env python3
"""Write the 1.25 GHz grade's design descriptions from the 1.125 GHz ones.

designs/dwc_slice_1250mhz.json and designs/dwc_top_1250mhz.json are generated:
each is its level's design description with the core clock's period and target
at 0.800 ns in place of 0.888 ns, and nothing else changed. --check compares the
committed files with what this script writes and fails on any difference.
"""
import argparse
import json
import sys

LEVELS = ("dwc_slice", "dwc_top")
BASE_NS = 0.888
GRADE_NS = 0.800


def grade_design(path):
    with open(path) as handle:
        design = json.load(handle)
    cores = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(cores) != 1 or cores[0]["period_ns"] != BASE_NS or cores[0]["target_ns"] != BASE_NS:
        raise SystemExit(f"FAIL {path}: no single clk at {BASE_NS} ns to derive the grade from")
    cores[0]["period_ns"] = GRADE_NS
    cores[0]["target_ns"] = GRADE_NS
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare, and write nothing")
    arguments = parser.parse_args()
    stale = []
    for level in LEVELS:
        text = grade_design(f"designs/{level}.json")
        target = f"designs/{level}_1250mhz.json"
        if arguments.check:
            try:
                with open(target) as handle:
                    current = handle.read()
            except FileNotFoundError:
                current = None
            if current != text:
                stale.append(target)
        else:
            with open(target, "w") as handle:
                handle.write(text)
            print(f"wrote {target}")
    for target in stale:
        print(f"FAIL {target} differs from what scripts/grade_designs.py writes")
    if arguments.check:
        print("GRADE DESIGNS " + ("FAIL" if stale else "PASS"))
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
