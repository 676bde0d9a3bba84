#!/usr/bin/env python3
"""Time both levels flat with their parasitics, in every mode at SS and FF."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_design  # noqa: E402

MODES = ("func", "shift")
WORST_PATHS = 5
SRAM_PIN = re.compile(r"u_ram/")


def violations(path):
    if not os.path.isfile(path):
        raise flat_design.InputError(f"{path} is missing")
    with open(path) as handle:
        return [line.split()[0] + "  " + line.split()[-2] for line in handle if line.rstrip().endswith("(VIOLATED)")]


def worst_endpoints(path, count):
    if not os.path.isfile(path):
        raise flat_design.InputError(f"{path} is missing")
    rows = []
    group = None
    with open(path) as handle:
        for line in handle:
            heading = re.match(r"^(max|min)_delay/(setup|hold) group (.+)$", line.rstrip())
            if heading:
                group = f"{heading.group(2)} {heading.group(3)}"
            match = re.match(r"^(\S+).*\s(-?\d+\.\d+) \((MET|VIOLATED)\)\s*$", line)
            if match and group:
                rows.append((float(match.group(2)), group, match.group(1)))
    return sorted(rows)[:count]


def run_one(arguments, views, mode, corner):
    inputs = os.path.join(arguments.work, f"inputs.{mode}.{corner}.tcl")
    top_stage = arguments.stages.get("dwc_top", "9_final")
    tree_built = 0 if "dwc_top" not in arguments.outs and top_stage[:1] in "12345" else 1
    sdc = os.path.join(arguments.constraints, f"dwc_top.{mode}.sdc")
    if not os.path.isfile(sdc):
        raise flat_design.InputError(f"{sdc} is missing")
    flat_design.write_inputs(inputs, views, sdc, [corner], arguments.platform,
                             arguments.work, tree_built)
    with open(inputs, "a") as handle:
        handle.write(f"set flat(mode) {mode}\n")
    text, seconds = flat_design.run_timer(arguments.timer, "scripts/flat_timing.tcl", arguments.work,
                                          f"flat_timing.{mode}.{corner}", {"FLAT_INPUTS": inputs}, arguments.timeout)
    slack = re.search(rf"^SLACK {mode} (\S+) setup (\S+) (\S+) hold (\S+) (\S+)$", text, re.M)
    annotation = re.search(r"^PARASITICS unannotated drivers with loads (\d+)$", text, re.M)
    if not slack or not annotation:
        raise flat_design.InputError(f"{mode} {corner}: the timer printed no slack or annotation line")
    missing = re.findall(r"^PARASITICS missing (\S+)$", text, re.M)
    prefix = os.path.join(arguments.work, f"{mode}.{corner}")
    return {
        "setup_wns": float(slack.group(2)), "setup_tns": float(slack.group(3)),
        "hold_wns": float(slack.group(4)), "hold_tns": float(slack.group(5)),
        "setup_failing": len(violations(prefix + ".setup_end.rpt")),
        "hold_failing": len(violations(prefix + ".hold_end.rpt")),
        "worst": worst_endpoints(prefix + ".worst_end.rpt", WORST_PATHS),
        "unannotated": int(annotation.group(1)), "missing": missing, "seconds": seconds,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/checks/flat_timing")
    parser.add_argument("--timer", default=os.environ.get("TIMER_CMD", ""))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--signoff-out", action="append", default=[], metavar="LEVEL=DIR")
    parser.add_argument("--stage", action="append", default=[], metavar="LEVEL=STAGE",
                        help="an earlier stage of a level, with estimated parasitics, which always fails")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    arguments.outs = dict(item.split("=", 1) for item in arguments.signoff_out)
    arguments.stages = dict(item.split("=", 1) for item in arguments.stage)

    faults = []
    results = {}
    try:
        if not arguments.timer:
            raise flat_design.InputError("no timer command (TIMER_CMD)")
        os.makedirs(arguments.work, exist_ok=True)
        views = {level: flat_design.level_views(level, arguments.build, arguments.outs.get(level),
                                                arguments.stages.get(level), arguments.work, arguments.timer,
                                                arguments.platform)
                 for level in flat_design.LEVELS}
        grade = os.environ.get("DWC_GRADE", "")
        if grade not in ("1125mhz", "1250mhz"):
            raise flat_design.InputError(f"DWC_GRADE is '{grade}', not 1125mhz or 1250mhz")
        print(f"grade: {grade}, constraints {arguments.constraints}/dwc_top.*.sdc")
        for level, view in views.items():
            print(f"netlist: {view['netlist']}")
            print(f"parasitics: {view['source']}")
            if view["estimated"]:
                faults.append(f"parasitics: {level} has estimated parasitics, not extracted SPEF")
        print("note: the SRAMs' Liberty views are typical only, so paths through them are estimates")
        for mode in MODES:
            for corner in flat_design.CORNERS:
                results[(mode, corner)] = run_one(arguments, views, mode, corner)
    except flat_design.InputError as error:
        print(f"FAIL input: {error}")
        return 1

    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>12} {'failing':>8} "
          f"{'hold WNS':>10} {'hold TNS':>12} {'failing':>8} {'time s':>7}")
    for (mode, corner), result in results.items():
        print(f"{mode:<6} {corner:<6} {result['setup_wns']:>10.1f} {result['setup_tns']:>12.1f} {result['setup_failing']:>8} "
              f"{result['hold_wns']:>10.1f} {result['hold_tns']:>12.1f} {result['hold_failing']:>8} {result['seconds']:>7.0f}")
    for (mode, corner), result in results.items():
        print(f"worst endpoints, {mode} {corner}:")
        for slack, group, endpoint in result["worst"]:
            mark = "  (SRAM view, estimate)" if SRAM_PIN.search(endpoint) else ""
            print(f"  {slack:>9.1f}  {group:<18} {endpoint}{mark}")
        if result["unannotated"]:
            faults.append(f"parasitics: {mode} {corner}: {result['unannotated']} loaded drivers without parasitics, "
                          f"such as {', '.join(result['missing'][:3])}")
        if result["setup_wns"] < 0:
            faults.append(f"setup: {mode} {corner}: WNS {result['setup_wns']:.1f} ps, TNS {result['setup_tns']:.1f} ps "
                          f"over {result['setup_failing']} endpoints")
        if result["hold_wns"] < 0:
            faults.append(f"hold: {mode} {corner}: WNS {result['hold_wns']:.1f} ps, TNS {result['hold_tns']:.1f} ps "
                          f"over {result['hold_failing']} endpoints")
    print(f"reports: {arguments.work}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("FLAT TIMING " + ("FAIL" if faults else "PASS") + f" ({os.environ.get('DWC_GRADE', 'no grade')})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
