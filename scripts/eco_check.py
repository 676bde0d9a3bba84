#!/usr/bin/env python3
"""Compare the layout of a metal-only change with its start."""
import argparse
import re
import sys
from pathlib import Path


def sections(path):
    """Items of COMPONENTS, PINS, SPECIALNETS and NETS by name, and the die."""
    result = {"COMPONENTS": {}, "PINS": {}, "SPECIALNETS": {}, "NETS": {}, "VIAS": {}}
    die = None
    current = None
    item = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                if stripped.startswith("DIEAREA"):
                    die = stripped
                words = stripped.split()
                if words and words[0] in result and len(words) >= 2:
                    current = words[0]
                continue
            if stripped.startswith("END " + current):
                current = None
                continue
            if stripped.startswith("- ") and not item:
                item = [stripped]
            elif item:
                item.append(stripped)
            if item and stripped.endswith(";"):
                text = " ".join(item)
                name = text.split()[1]
                result[current][name] = text
                item = []
    return result, die


def component(text):
    match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", text)
    if not match:
        raise SystemExit(f"eco check: cannot read component {text[:80]!r}")
    return match.group(2), (match.group(4), match.group(5), match.group(6))


def net_parts(text):
    """Connections and wiring of a net."""
    body = text[2:].rstrip(";").strip()
    cut = body.find(" + ")
    head = body if cut < 0 else body[:cut]
    connections = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return connections, "" if cut < 0 else body[cut:]


def via_layers(lef_paths, def_vias):
    layers = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*VIA\s+(\S+).*?^\s*END\s+\1", text, re.S | re.M):
            layers[match.group(1)] = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), re.M)))
    for name, text in def_vias.items():
        found = re.findall(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text) or re.findall(r"\+\s+RECT\s+(\S+)", text)
        layers[name] = sorted({layer for group in found for layer in (group if isinstance(group, tuple) else (group,))})
    return layers


def wiring_elements(wiring):
    """Paths, patches and vias of a net's wiring, one string each."""
    return set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(.*?)(?=\s+NEW\s|\s+\+\s|$)", wiring))


def element_layers(element, vias):
    layers = {element.split()[0]}
    for name in re.findall(r"\)\s+([A-Za-z_][\w\[\]]*)(?=\s|$)", element):
        if name in ("RECT", "MASK", "VIRTUAL"):
            continue
        if name not in vias:
            raise SystemExit(f"eco check: via {name} has no definition")
        layers.update(vias[name])
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="routed DEF of the start")
    parser.add_argument("eco", help="DEF after the change")
    parser.add_argument("--planned", required=True, help="nets that the change reroutes, one a line")
    parser.add_argument("--renames", help="nets renamed without other change, as OLD NEW a line")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the via definitions")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start, start_die = sections(args.start)
    eco, eco_die = sections(args.eco)
    renames = {}
    if args.renames:
        for line in Path(args.renames).read_text().splitlines():
            old, new = line.split()
            renames[old] = new
    for old, new in renames.items():
        if old not in start["NETS"]:
            sys.exit(f"eco check: renamed net {old} is not in the start")
        text = start["NETS"].pop(old)
        start["NETS"][new] = text.replace(f"- {old} ", f"- {new} ", 1)
    if not start["COMPONENTS"] or not eco["COMPONENTS"] or not start["NETS"] or not eco["NETS"]:
        sys.exit("eco check: a DEF without components or nets")
    planned = set(Path(args.planned).read_text().split())
    lines = []
    faults = []

    # CELLS
    added = sorted(set(eco["COMPONENTS"]) - set(start["COMPONENTS"]))
    removed = sorted(set(start["COMPONENTS"]) - set(eco["COMPONENTS"]))
    moved = []
    resized = []
    for name in set(start["COMPONENTS"]) & set(eco["COMPONENTS"]):
        master, place = component(start["COMPONENTS"][name])
        eco_master, eco_place = component(eco["COMPONENTS"][name])
        if master != eco_master:
            resized.append(name)
        if place != eco_place:
            moved.append(name)
    figures = {"cells": len(eco["COMPONENTS"]), "cells_added": len(added), "cells_removed": len(removed),
               "cells_moved": len(moved), "cells_resized": len(resized)}
    for label, names in (("added", added), ("removed", removed), ("moved", sorted(moved)), ("resized", sorted(resized))):
        if names:
            faults.append(f"{len(names)} cells {label}, such as {' '.join(names[:5])}")

    # PINS, DIE AND SUPPLIES
    if start_die != eco_die:
        faults.append(f"die differs: {start_die} against {eco_die}")
    for section in ("PINS", "SPECIALNETS"):
        differ = sorted(name for name in set(start[section]) | set(eco[section])
                        if start[section].get(name) != eco[section].get(name))
        if differ:
            faults.append(f"{len(differ)} {section.lower()} differ, such as {' '.join(differ[:5])}")

    # NETS
    vias = via_layers(args.lef, {**start["VIAS"], **eco["VIAS"]})
    rerouted = []
    layers = set()
    for name in sorted(set(start["NETS"]) | set(eco["NETS"])):
        before = start["NETS"].get(name)
        after = eco["NETS"].get(name)
        if before == after:
            continue
        connections_before, wiring_before = net_parts(before) if before else ([], "")
        connections_after, wiring_after = net_parts(after) if after else ([], "")
        kind = "new" if before is None else "gone" if after is None else \
            "pins" if connections_before != connections_after else "wires"
        elements_before = wiring_elements(wiring_before)
        elements_after = wiring_elements(wiring_after)
        touched = elements_before ^ elements_after
        net_layers = sorted({layer for element in touched for layer in element_layers(element, vias)})
        layers.update(net_layers)
        rerouted.append(name)
        lines.append(f"net {name}: {kind}, {len(connections_after)} pins, {len(elements_before - elements_after)} "
                     f"shapes removed and {len(elements_after - elements_before)} added, on {' '.join(net_layers) or 'none'}")
        if name not in planned:
            faults.append(f"net {name} changed ({kind}) but is not among the planned nets")
    figures["nets_rerouted"] = len(rerouted)
    figures["nets_planned"] = len(planned)
    missing = sorted(planned - set(rerouted))
    if missing:
        lines.append(f"planned nets whose wiring came out unchanged: {' '.join(missing)}")

    report = [f"{key} {value}" for key, value in figures.items()]
    report.append(f"layers {' '.join(sorted(layers))}")
    report.extend(lines)
    report.extend(f"FAIL {fault}" for fault in faults)
    report.append("FAIL" if faults else "PASS")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
