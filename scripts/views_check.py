#!/usr/bin/env python3
"""Read the top's hand-off views back as chip integration will, and compare
the timing model's port figures with the routed top's own at each corner."""
import argparse
import os
import re
import shlex
import struct
import subprocess
import sys

BLOCK = "dwc_top"
CORNERS = ("ss", "tt", "ff")
TOLERANCE_PS = 3.0
SCRIPT = "flow/stages/views_check.tcl"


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


def check_files(views):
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

    for mode in ("func", "shift"):
        with open(require(os.path.join(views, f"{BLOCK}.{mode}.sdc"))) as handle:
            text = handle.read()
        clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
        if sorted(clocks) != ["clk", "ring_clk"]:
            raise ViewError(f"{BLOCK}.{mode}.sdc defines the clocks {clocks}, not clk and ring_clk")
        if "/opt/" in text or re.search(r"^source ", text, re.M):
            raise ViewError(f"{BLOCK}.{mode}.sdc sources a file outside the views")
    print("sdc: both modes define clk and ring_clk and source nothing")


# SESSIONS
def run_session(arguments, side, corner):
    log = os.path.join(arguments.work, f"{side}_{corner}.log")
    environment = {**os.environ, "BLOCK": BLOCK, "BUILD_DIR": arguments.build, "SIDE": side,
                   "CORNER": corner, "VIEWS": arguments.views, "WORK": arguments.work}
    with open(log, "w") as handle:
        try:
            run = subprocess.run(shlex.split(arguments.pnr) + [SCRIPT], stdout=handle, stderr=subprocess.STDOUT,
                                 env=environment, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise ViewError(f"{side} {corner}: ran past {arguments.timeout} s, log {log}")
    with open(log) as handle:
        text = handle.read()
    if run.returncode != 0 or re.search(r"^Error", text, re.M):
        tail = "\n".join(text.splitlines()[-6:])
        raise ViewError(f"{side} {corner}: failed (exit {run.returncode}), log {log}\n{tail}")

    figures = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PORT"] and len(words) == 7:
            name, pairs = words[1], words[3:]
        elif words[:1] == ["CLOCK"] and len(words) == 6:
            name, pairs = words[1], words[2:]
        else:
            if words[:1] in (["SUPPLY"], ["EDGE"], ["ABSTRACT"], ["PLACED"], ["DERATE"]):
                figures.setdefault("notes", []).append(line)
            continue
        for figure, value in zip(pairs[0::2], pairs[1::2]):
            figures[(name, figure)] = float(value)
    if not figures:
        raise ViewError(f"{side} {corner}: printed no figures, log {log}")
    return figures


def compare(model, routed, corner):
    rows = []
    faults = []
    derate = re.search(r"^DERATE early (\S+) late (\S+)$", "\n".join(model.get("notes", [])), re.M)
    if not derate:
        raise ViewError(f"model {corner}: printed no derate line")
    early, late = float(derate.group(1)), float(derate.group(2))
    keys = sorted(key for key in set(model) | set(routed) if key != "notes")
    for key in keys:
        if key not in model or key not in routed:
            raise ViewError(f"{corner}: {key[0]} {key[1]} is in one session only")
        ours, theirs = model[key], routed[key]
        # The model's clock tree delays are nominal, and the routed report
        # counts the derates.
        if key[0] in ("clk", "ring_clk"):
            ours *= early if key[1] == "earliest" else late
        difference = ours - theirs
        rows.append((corner, key[0], key[1], ours, theirs, difference))
        if abs(difference) > TOLERANCE_PS:
            faults.append(f"{corner} {key[0]} {key[1]}: model {ours:.1f} ps, routed {theirs:.1f} ps")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", default=f"build/{BLOCK}/views")
    parser.add_argument("--build", default=f"build/{BLOCK}")
    parser.add_argument("--work", default="build/checks/views")
    parser.add_argument("--pnr", default=os.environ.get("PNR_CMD", ""))
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    rows = []
    faults = []
    try:
        if not arguments.pnr:
            raise ViewError("no place-and-route command (--pnr)")
        os.makedirs(arguments.work, exist_ok=True)
        check_files(arguments.views)
        for corner in CORNERS:
            model = run_session(arguments, "model", corner)
            routed = run_session(arguments, "routed", corner)
            if corner == CORNERS[0]:
                for line in model["notes"]:
                    print(line)
            corner_rows, corner_faults = compare(model, routed, corner)
            rows += corner_rows
            faults += corner_faults
    except ViewError as error:
        print(f"FAIL view: {error}")
        print("VIEWS CHECK FAIL")
        return 1

    print(f"{'corner':<7}{'port or clock':<18}{'figure':<10}{'model':>9}{'routed':>9}{'diff':>7}")
    for corner, name, figure, ours, theirs, difference in rows:
        print(f"{corner:<7}{name:<18}{figure:<10}{ours:>9.1f}{theirs:>9.1f}{difference:>7.1f}")
    for fault in faults:
        print(f"FAIL differs by more than {TOLERANCE_PS} ps: {fault}")
    print("VIEWS CHECK " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
