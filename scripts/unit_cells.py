#!/usr/bin/env python3
"""Placed cells of a DEF by unit of the design, and the cells that layout added.

Cells that repair added or rebuilt carry no unit in their names. Each takes
the unit that most of its neighbours on its signal nets have, repeated until
no such cell is left or none changes."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
REPAIRED = "repair and other layout cells"
SLICE_UNITS = {
    "g_bank": "bitmap banks",
    "u_cache": "entry cache",
    "u_log": "change log",
    "u_harvester": "harvester",
    "u_queue": "slice queue",
}
ADDED = [
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(clkbuf|clkload|.*_root$|.*_delay$|cts)"), "clock tree"),
    (re.compile(r"^port_buffer"), "port buffers"),
    (re.compile(r"^scan_lockup"), "scan lockup latches"),
]

LAYOUT_UNITS = {label for pattern, label in ADDED} | {REPAIRED}


def unit_of(name):
    for pattern, label in ADDED:
        if pattern.match(name):
            return label
    if "." not in name:
        return REPAIRED
    parts = name.split(".")
    if parts[0].startswith("g_slice["):
        sub = parts[2] if len(parts) > 2 else ""
        key = re.sub(r"\[\d+\]$", "", sub)
        return "slice: " + SLICE_UNITS.get(key, "other")
    top = re.sub(r"\[\d+\]$", "", parts[0])
    top = re.sub(r"\$.*$", "", top)
    if top.endswith("_sync") or top.endswith("_reset_sync"):
        return "synchronizers"
    if top.startswith("u_"):
        return top[2:].replace("_", " ")
    return "top-level glue"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--macros", default="^fake", help="masters counted apart, as a regular expression")
    args = parser.parse_args()
    macro = re.compile(args.macros)

    units = {}
    macros = 0
    section = None
    seen = 0
    nets = []
    net = None
    for line in Path(args.def_file).read_text().splitlines():
        if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            found = COMPONENT.match(line)
            if not found:
                continue
            seen += 1
            name, master = found.group(1).replace("\\", ""), found.group(2)
            if PHYSICAL.match(master):
                continue
            if macro.search(master):
                macros += 1
                continue
            units[name] = unit_of(name)
        elif section == "NETS":
            if line.lstrip().startswith("- "):
                net = []
                nets.append(net)
            if net is not None:
                net.extend(found.replace("\\", "") for found in CONNECTION.findall(line))

    neighbours = {name: [] for name, unit in units.items() if unit == REPAIRED}
    for members in nets:
        cells = [member for member in members if member in units]
        if len(cells) > 64:
            continue
        for cell in cells:
            if cell in neighbours:
                neighbours[cell].extend(other for other in cells if other != cell)
    open_cells = set(neighbours)
    while open_cells:
        settled = {}
        for cell in open_cells:
            votes = Counter(units[other] for other in neighbours[cell] if units[other] not in LAYOUT_UNITS)
            if votes:
                settled[cell] = votes.most_common(1)[0][0]
        if not settled:
            break
        units.update(settled)
        open_cells -= set(settled)
    counts = Counter(units.values())

    if not seen:
        print(f"FAIL unit-cells: no component in {args.def_file}")
        return 1
    total = sum(counts.values())
    print(f"{'unit':40s} {'cells':>8s} {'share':>7s}")
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{unit:40s} {count:8d} {100.0 * count / total:6.1f}%")
    print(f"{'placed cells (no taps, fill or macros)':40s} {total:8d}")
    print(f"{'macros':40s} {macros:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
