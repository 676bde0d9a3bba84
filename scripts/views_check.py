#!/usr/bin/env python3
"""Read the top's hand-off views back as chip integration will, and compare
the timing model's port figures with the routed top's own in each mode and
corner."""
import argparse
import os
import re
import shlex
import struct
import subprocess
import sys

BLOCK = "dwc_top"
SESSIONS = (("func", "ss"), ("func", "tt"), ("func", "ff"), ("shift", "ss"), ("shift", "ff"))
TOLERANCE_PS = 3.0
# The clock insertion is read from the model's own tree table at the ideal
# slew of the wrapper's clock port, a point of the table, so it carries no
# interpolation error. A model written from other parasitics than the SPEF
# beside it moves it by several ps.
CLOCKS = ("clk", "ring_clk")
CLOCK_TOLERANCE_PS = 0.5
SCRIPT = "flow/stages/views_check.tcl"
# The core period of each grade, in ps
PERIODS = {"1125mhz": 888.0, "1250mhz": 800.0}


class ViewError(Exception):
    pass


def require(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ViewError(f"{path} is missing or empty")
    return path


# GDS
# Walks every record, so that a cut or garbled stream fails, and lists the
# structures it defines.
def gds_structures(path):
    names = []
    with open(require(path), "rb") as handle:
        data = handle.read()
    offset = 0
    first = last = None
    while offset < len(data):
        if offset + 4 > len(data):
            raise ViewError(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ViewError(f"{path}: bad record length {length} at byte {offset}")
        record = kind >> 8
        first = record if first is None else first
        last = record
        if record == 0x06:
            names.append(data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace"))
        offset += length
        if record == 0x04:
            break
    if first != 0x00 or last != 0x04:
        raise ViewError(f"{path}: no HEADER at the start or ENDLIB at the end")
    return names


def grade_name(grade):
    return BLOCK if grade == "1125mhz" else f"{BLOCK}_{grade}"


def check_files(views, grade):
    structures = gds_structures(os.path.join(views, f"{BLOCK}.gds"))
    for name in (BLOCK, "dwc_slice"):
        if name not in structures:
            raise ViewError(f"{BLOCK}.gds defines no structure {name}")
    print(f"gds: {len(structures)} structures, {BLOCK} and dwc_slice among them")

    with open(require(os.path.join(views, f"{BLOCK}.spef"))) as handle:
        head = handle.read(4096)
    if not head.startswith("*SPEF") or not re.search(rf'^\*DESIGN "{BLOCK}"', head, re.M):
        raise ViewError(f"{BLOCK}.spef has no SPEF header for {BLOCK}")
    print(f"spef: header of {BLOCK}")

    name = grade_name(grade)
    for mode in sorted({mode for mode, corner in SESSIONS}):
        with open(require(os.path.join(views, f"{name}.{mode}.sdc"))) as handle:
            text = handle.read()
        clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
        if sorted(clocks) != ["clk", "ring_clk"]:
            raise ViewError(f"{name}.{mode}.sdc defines the clocks {clocks}, not clk and ring_clk")
        if "/opt/" in text or re.search(r"^source ", text, re.M):
            raise ViewError(f"{name}.{mode}.sdc sources a file outside the views")
        period = re.search(r"^create_clock -name clk -period ([0-9.]+) ", text, re.M)
        if mode == "func" and (not period or float(period.group(1)) != PERIODS[grade]):
            raise ViewError(f"{name}.func.sdc does not give clk the grade's period of {PERIODS[grade]} ps")
    print(f"sdc: both modes of the {grade} grade define clk and ring_clk and source nothing")


# SESSIONS
def run_session(arguments, side, mode, corner):
    name = f"{side} {mode} {corner}"
    log = os.path.join(arguments.work, f"{side}_{mode}_{corner}.log")
    environment = {**os.environ, "BLOCK": BLOCK, "BUILD_DIR": arguments.build, "SIDE": side, "MODE": mode,
                   "CORNER": corner, "VIEWS": arguments.views, "WORK": arguments.work,
                   "DWC_GRADE": arguments.grade}
    with open(log, "w") as handle:
        try:
            run = subprocess.run(shlex.split(arguments.pnr) + [SCRIPT], stdout=handle, stderr=subprocess.STDOUT,
                                 env=environment, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise ViewError(f"{name}: ran past {arguments.timeout} s, log {log}")
    with open(log) as handle:
        text = handle.read()
    if run.returncode != 0 or re.search(r"^Error", text, re.M):
        tail = "\n".join(text.splitlines()[-6:])
        raise ViewError(f"{name}: failed (exit {run.returncode}), log {log}\n{tail}")
    return parse_session(text, side, f"{name}, log {log}")


# Every line that starts with a keyword of the check must have its exact form,
# so that a changed report cannot drop a figure unseen.
def parse_session(text, side, name):
    figures = {}
    held = {}
    notes = []
    unannotated = None
    for line in text.splitlines():
        words = line.split()
        keyword = words[0] if words else ""
        if keyword == "PORT" and len(words) == 7:
            port, pairs = words[1], words[3:]
        elif keyword == "CLOCK" and len(words) == 6:
            port, pairs = words[1], words[2:]
        elif keyword == "HELD" and len(words) == 3 and words[2] in ("timed", "untimed"):
            held[words[1]] = words[2]
            continue
        elif keyword == "PARASITICS" and len(words) == 6 and words[1].isdigit():
            unannotated = int(words[1])
            continue
        elif keyword in ("SUPPLY", "EDGE", "ABSTRACT", "PLACED", "DERATE", "DERATED"):
            notes.append(line)
            continue
        elif keyword in ("PORT", "CLOCK", "HELD", "PARASITICS"):
            raise ViewError(f"{name}: cannot read '{line}'")
        else:
            continue
        for figure, value in zip(pairs[0::2], pairs[1::2]):
            try:
                figures[(port, figure)] = float(value)
            except ValueError:
                raise ViewError(f"{name}: cannot read '{line}'")
    if not figures:
        raise ViewError(f"{name}: printed no figures")
    if not held:
        raise ViewError(f"{name}: printed no held ports")
    if side == "routed" and unannotated is None:
        raise ViewError(f"{name}: printed no parasitics line")
    if unannotated:
        raise ViewError(f"{name}: {unannotated} drivers with loads have no parasitics in {BLOCK}.spef")
    return {"figures": figures, "held": held, "notes": notes}


def compare(model, routed, mode, corner):
    rows = []
    faults = []
    keys = sorted(set(model["figures"]) | set(routed["figures"]))
    for key in keys:
        if key not in model["figures"] or key not in routed["figures"]:
            raise ViewError(f"{mode} {corner}: {key[0]} {key[1]} is in one session only")
        ours, theirs = model["figures"][key], routed["figures"][key]
        difference = ours - theirs
        rows.append((mode, corner, key[0], key[1], ours, theirs, difference))
        tolerance = CLOCK_TOLERANCE_PS if key[0] in CLOCKS else TOLERANCE_PS
        if abs(difference) > tolerance:
            faults.append(f"{mode} {corner} {key[0]} {key[1]}: model {ours:.1f} ps, routed {theirs:.1f} ps, "
                          f"more than {tolerance} ps apart")
    if sorted(model["held"]) != sorted(routed["held"]):
        raise ViewError(f"{mode} {corner}: held ports {sorted(model['held'])} in the model, "
                        f"{sorted(routed['held'])} in the routed top")
    for port in sorted(model["held"]):
        for side, session in (("model", model), ("routed", routed)):
            if session["held"][port] != "untimed":
                faults.append(f"{mode} {corner} {port}: held by the mode, but the {side} side times it")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", default=f"build/{BLOCK}/views")
    parser.add_argument("--build", default=f"build/{BLOCK}")
    parser.add_argument("--work", default="build/checks/views")
    parser.add_argument("--pnr", default=os.environ.get("PNR_CMD", ""))
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--grade", choices=sorted(PERIODS), required=True,
                        help="the grade whose constraints and models are read back")
    arguments = parser.parse_args()

    rows = []
    faults = []
    try:
        if not arguments.pnr:
            raise ViewError("no place-and-route command (--pnr)")
        os.makedirs(arguments.work, exist_ok=True)
        check_files(arguments.views, arguments.grade)
        held = []
        for mode, corner in SESSIONS:
            model = run_session(arguments, "model", mode, corner)
            routed = run_session(arguments, "routed", mode, corner)
            if (mode, corner) == SESSIONS[0]:
                for line in model["notes"]:
                    print(line)
            for line in routed["notes"]:
                print(f"routed {mode} {corner}: {line}")
            session_rows, session_faults = compare(model, routed, mode, corner)
            rows += session_rows
            faults += session_faults
            held.append(f"{mode} {corner}: {' '.join(sorted(model['held']))}")
    except ViewError as error:
        print(f"FAIL view: {error}")
        print("VIEWS CHECK FAIL")
        return 1

    print(f"{'mode':<6}{'corner':<7}{'port or clock':<18}{'figure':<10}{'model':>9}{'routed':>9}{'diff':>7}")
    for mode, corner, name, figure, ours, theirs, difference in rows:
        print(f"{mode:<6}{corner:<7}{name:<18}{figure:<10}{ours:>9.1f}{theirs:>9.1f}{difference:>7.1f}")
    for line in held:
        print(f"held {line}")
    for fault in faults:
        print(f"FAIL {fault}")
    worst = max(abs(row[-1]) for row in rows)
    print(f"{len(rows)} figures in {len(SESSIONS)} sessions, largest difference {worst:.1f} ps, "
          f"{len(faults)} faults")
    print("VIEWS CHECK " + ("FAIL" if faults else "PASS") + f" ({arguments.grade})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
