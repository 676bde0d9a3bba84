#!/usr/bin/env python3
"""Near-critical setup paths of the flat design at SS, by class."""
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_design  # noqa: E402

ORDER = ("slice lanes", "slice line-buffer read", "slice window", "slice crossbar", "slice weight store",
         "slice line buffer", "slice other", "top parser", "top gather", "top scheduler", "top distributor",
         "top other", "slice boundary", "ports act_*", "ports res_*", "ports fab_*", "ports scan_*", "ports ring_*",
         "ports rst_*", "sram inputs")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/checks/path_classes")
    parser.add_argument("--timer", default=os.environ.get("TIMER_CMD", ""))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--signoff-out", action="append", default=[], metavar="LEVEL=DIR")
    parser.add_argument("--stage", action="append", default=[], metavar="LEVEL=STAGE")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--slack", type=float, default=50.0, help="endpoints within this slack, ps")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    outs = dict(item.split("=", 1) for item in arguments.signoff_out)
    stages = dict(item.split("=", 1) for item in arguments.stage)

    try:
        grade = os.environ.get("DWC_GRADE", "")
        if grade not in ("1125mhz", "1250mhz"):
            raise flat_design.InputError(f"DWC_GRADE is '{grade}', not 1125mhz or 1250mhz")
        if not arguments.timer:
            raise flat_design.InputError("no timer command (TIMER_CMD)")
        os.makedirs(arguments.work, exist_ok=True)
        views = {level: flat_design.level_views(level, arguments.build, outs.get(level), stages.get(level),
                                                arguments.work, arguments.timer, arguments.platform)
                 for level in flat_design.LEVELS}
        top_stage = stages.get("dwc_top", "9_final")
        tree_built = 0 if "dwc_top" not in outs and top_stage[:1] in "12345" else 1
        inputs = os.path.join(arguments.work, "inputs.func.ss.tcl")
        flat_design.write_inputs(inputs, views, os.path.join(arguments.constraints, "dwc_top.func.sdc"), ["ss"],
                                 arguments.platform, arguments.work, tree_built)
        with open(inputs, "a") as handle:
            handle.write("set flat(mode) func\n")
        text, seconds = flat_design.run_timer(arguments.timer, "scripts/path_classes.tcl", arguments.work,
                                              "path_classes", {"FLAT_INPUTS": inputs,
                                                               "CLASS_SLACK_PS": str(arguments.slack)},
                                              arguments.timeout)
        if not re.search(r"^CLASSES \d+ endpoints", text, re.M):
            raise flat_design.InputError("the timer printed no CLASSES line")
        table = os.path.join(arguments.work, "classes.func.ss.tsv")
        with open(table) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except flat_design.InputError as error:
        print(f"FAIL input: {error}")
        return 1

    print(f"grade {grade}, func mode at SS, endpoints within {arguments.slack:.0f} ps of setup")
    for level, view in views.items():
        print(f"{level}: {view['source']}")
    unknown = sorted({row["class"] for row in rows} - set(ORDER))
    if unknown:
        print(f"FAIL unknown classes {unknown}")
        return 1
    print(f"{'class':<24}{'near':>6}{'failing':>8}{'worst':>8}{'clock':>7}{'start':>8}{'cells':>7}{'wires':>7}"
          f"{'stages':>7}{'capture':>8}  worst path")
    for name in ORDER:
        members = [row for row in rows if row["class"] == name]
        if not members:
            print(f"{name:<24}{0:>6}{0:>8}{'-':>8}")
            continue
        worst = min(members, key=lambda row: float(row["slack_ps"]))
        failing = sum(1 for row in members if float(row["slack_ps"]) < 0)
        print(f"{name:<24}{len(members):>6}{failing:>8}{float(worst['slack_ps']):>8.1f}"
              f"{worst['launch_clock_ps'] or '-':>7}{float(worst['start_ps']):>8.1f}{float(worst['cells_ps']):>7.1f}{float(worst['wires_ps']):>7.1f}"
              f"{worst['stages']:>7}{worst['capture_ps']:>8}  {worst['start']} -> {worst['end']}")
    print(f"table: {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
